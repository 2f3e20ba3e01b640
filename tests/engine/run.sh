#!/usr/bin/env bash
# Build the gre_engine unit bench and run it against the model vectors
set -euo pipefail

cd "$(dirname "$0")/../.."
build=build/engine
threads=4
mkdir -p "$build"

echo "run.sh: regenerate the vectors"
python3 tests/engine/gen_engine_vectors.py --out "$build/cases"
for file in "$build"/cases/*.hex; do
  if ! cmp -s "$file" "tests/cases/engine/$(basename "$file")"; then
    echo "run.sh: FAIL, tests/cases/engine/$(basename "$file") differs from the model; rerun gen_engine_vectors.py"
    exit 1
  fi
done

echo "run.sh: build engine_tb"
verilator --binary --timing -j "$threads" --threads 1 -Wno-fatal -Wno-lint --assert --top-module engine_tb \
  -Mdir "$build/obj" \
  rtl/gre_pkg.sv rtl/gre_cmul.sv rtl/gre_lane.sv rtl/gre_pivot.sv rtl/gre_sequencer.sv rtl/gre_engine.sv \
  rtl/gre_rsqrt.sv rtl/gre_capacity.sv rtl/gre_log2.sv rtl/gre_clock_gate.sv rtl/gre_regfile_64x64.sv \
  rtl/gre_sram_64x28.sv models/fakeregfile_64x64.v tests/unit/kit_models.sv tests/engine/engine_tb.sv \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; echo "run.sh: FAIL, engine_tb does not build"; exit 1; }

failed=0
run() {
  local name=$1
  shift
  echo "run.sh: run $name"
  if "$build/obj/Vengine_tb" "$@" > "$build/$name.log" 2>&1 && grep -q "^BENCH PASS" "$build/$name.log" && ! grep -q "BENCH FAIL" "$build/$name.log"; then
    grep -E "FIGURE|cycles a group|latency at most" "$build/$name.log" || true
  else
    grep -E "ERROR|Error|FAIL|Assertion" "$build/$name.log" | head -20 || true
    echo "run.sh: $name FAILED, see $build/$name.log"
    failed=1
  fi
}

run single +case=single
run stream +case=stream
run stream_stalls +case=stream +ready=30 +grant_delay=5 +seed=3
run sustained +case=sustained

# Require a failure on a corrupted vector and on a lowered latency limit
mkdir -p "$build/bad"
cp tests/cases/engine/single.* "$build/bad/"
python3 - "$build/bad/single.expect.hex" <<'PY'
import sys
lines = open(sys.argv[1]).read().splitlines()
words = [index for index, line in enumerate(lines) if not line.startswith("//")]
target = words[34 + 2 + 9]
lines[target] = f"{int(lines[target], 16) ^ 1:016x}"
open(sys.argv[1], "w").write("".join(line + "\n" for line in lines))
PY
sed 's/LATENCY_LIMIT = 420;/LATENCY_LIMIT = 390;/' rtl/gre_sequencer.sv > "$build/bad/gre_sequencer.sv"
echo "run.sh: build engine_tb with a latency limit of 390"
verilator --binary --timing -j "$threads" --threads 1 -Wno-fatal -Wno-lint --assert --top-module engine_tb \
  -Mdir "$build/bad/obj" \
  rtl/gre_pkg.sv rtl/gre_cmul.sv rtl/gre_lane.sv rtl/gre_pivot.sv "$build/bad/gre_sequencer.sv" rtl/gre_engine.sv \
  rtl/gre_rsqrt.sv rtl/gre_capacity.sv rtl/gre_log2.sv rtl/gre_clock_gate.sv rtl/gre_regfile_64x64.sv \
  rtl/gre_sram_64x28.sv models/fakeregfile_64x64.v tests/unit/kit_models.sv tests/engine/engine_tb.sv \
  > "$build/bad/build.log" 2>&1 || { tail -30 "$build/bad/build.log"; echo "run.sh: FAIL, engine_tb does not build"; exit 1; }
for bad in "bad_vector $build/obj +case=single +cases=$build/bad" "tight_limit $build/bad/obj +case=stream"; do
  name=${bad%% *}
  echo "run.sh: run $name, which must fail"
  # shellcheck disable=SC2086
  set -- $bad
  if ! "$2/Vengine_tb" "${@:3}" > "$build/$name.log" 2>&1 || ! grep -q "^BENCH PASS" "$build/$name.log"; then
    grep -m 1 -E "ERROR|Error" "$build/$name.log" || true
  else
    echo "run.sh: $name did not fail"
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "run.sh: FAIL"
  exit 1
fi
echo "run.sh: PASS"

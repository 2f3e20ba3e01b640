#!/usr/bin/env bash
# Run the reciprocal square root and capacity unit tests
set -euo pipefail

cd "$(dirname "$0")/../.."
build=build/unit
wrappers=${WRAPPER_DIR:-rtl}
threads=4

for wrapper in gre_clock_gate gre_sram_64x28; do
  if [ ! -f "$wrappers/$wrapper.sv" ]; then
    echo "run.sh: FAIL, $wrappers/$wrapper.sv is missing"
    exit 1
  fi
done
mkdir -p "$build/cases"

# Check the kept vectors against the model
echo "run.sh: regenerate the vectors"
python3 tests/unit/gen_unit_vectors.py --out "$build/cases"
for file in rsqrt.hex capacity_tables.hex capacity_groups.hex; do
  if ! cmp -s "$build/cases/$file" "tests/cases/unit/$file"; then
    echo "run.sh: FAIL, tests/cases/unit/$file differs from the model; rerun tests/unit/gen_unit_vectors.py"
    exit 1
  fi
done
python3 tests/unit/gen_unit_vectors.py --full --out "$build/cases"

# Build both benches
echo "run.sh: build rsqrt_tb"
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint --top-module rsqrt_tb -Mdir "$build/rsqrt" \
  rtl/gre_rsqrt.sv tests/unit/rsqrt_tb.sv > "$build/rsqrt_build.log" 2>&1 \
  || { tail -20 "$build/rsqrt_build.log"; echo "run.sh: FAIL, rsqrt_tb does not build"; exit 1; }

echo "run.sh: build capacity_tb"
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint --top-module capacity_tb -Mdir "$build/capacity" \
  rtl/gre_capacity.sv rtl/gre_log2.sv "$wrappers/gre_clock_gate.sv" "$wrappers/gre_sram_64x28.sv" \
  tests/unit/kit_models.sv tests/unit/capacity_tb.sv > "$build/capacity_build.log" 2>&1 \
  || { tail -20 "$build/capacity_build.log"; echo "run.sh: FAIL, capacity_tb does not build"; exit 1; }

# Run each bench and require its PASS line
failed=0
run() {
  local name=$1
  shift
  echo "run.sh: run $name"
  if "$@" > "$build/$name.log" 2>&1 && grep -q ": PASS" "$build/$name.log"; then
    grep ": PASS" "$build/$name.log"
  else
    grep -E "ERROR|FAIL|Error" "$build/$name.log" | head -20 || true
    echo "run.sh: $name FAILED, see $build/$name.log"
    failed=1
  fi
}

run rsqrt_directed "$build/rsqrt/Vrsqrt_tb" +cases=tests/cases/unit/rsqrt.hex +seed=1
run rsqrt_sweep "$build/rsqrt/Vrsqrt_tb" +cases="$build/cases/rsqrt_full.hex" +seed=2
run capacity "$build/capacity/Vcapacity_tb" +groups=tests/cases/unit/capacity_groups.hex \
  +tables=tests/cases/unit/capacity_tables.hex +seed=1

if [ "$failed" -ne 0 ]; then
  echo "run.sh: FAIL"
  exit 1
fi
echo "run.sh: PASS"

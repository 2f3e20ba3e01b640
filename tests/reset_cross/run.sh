#!/usr/bin/env bash
# Chennai-GRE reset-crossing bench

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# measure the reset windows when RESET_CROSS_ARGS holds +measure=1, in a build folder of its own
# RESET_CROSS_OUT moves the build folder, so that runs on two revisions can go side by side.
measure=0
case " ${RESET_CROSS_ARGS:-} " in
  *" +measure=1 "*) measure=1 ;;
esac
if [ $measure -eq 1 ]; then
  out=${RESET_CROSS_OUT:-build/bench/reset_cross_measure}
else
  out=${RESET_CROSS_OUT:-build/bench/reset_cross}
fi
mkdir -p "$out"

# take the sources from the arguments, else from design.json
if [ $# -gt 0 ]; then
  sources=("$@")
  includes=()
else
  if [ ! -f design.json ]; then
    echo "reset-cross: design.json not found"
    exit 1
  fi
  mapfile -t sources < <(python3 -c '
import json
design = json.load(open("design.json"))
for path in design.get("files") or []:
    print(path)
')
  # add the macro models of the sign-off configuration
  mapfile -t -O ${#sources[@]} sources < <(python3 -c '
import tomllib
config = tomllib.load(open("signoff/chennai_gre.toml", "rb"))
for macro in config.get("macro", []):
    models = macro.get("model") or []
    for path in [models] if isinstance(models, str) else models:
        print(path)
')
  mapfile -t includes < <(python3 -c '
import json
design = json.load(open("design.json"))
for path in design.get("inc") or []:
    print("-I" + path)
defines = design.get("defines") or []
if isinstance(defines, dict):
    defines = [f"{name}={value}" for name, value in defines.items()]
for name in defines:
    print("-D" + name)
')
fi
mapfile -t sources < <(printf '%s\n' "${sources[@]}" | awk 'NF && !seen[$0]++')
if [ ${#sources[@]} -eq 0 ]; then
  echo "reset-cross: no sources"
  exit 1
fi
for path in "${sources[@]}"; do
  if [ ! -f "$path" ]; then
    echo "reset-cross: source $path not found"
    echo "reset-cross: FAIL"
    exit 1
  fi
done

# take kit cells from the platform's own models
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
libraries=()
for library in "$cells"/asap7sc7p5t_*_RVT_TT_*.v; do
  [ -f "$library" ] && libraries+=(-l "$library")
done
if [ ${#libraries[@]} -eq 0 ]; then
  echo "reset-cross: no kit cell models in $cells"
  echo "reset-cross: FAIL"
  exit 1
fi

# compile with Icarus
echo "reset-cross: compiling ${#sources[@]} files from $(dirname "${sources[0]}")"
if ! iverilog -g2012 -o "$out/reset_cross.vvp" -s reset_cross_tb -Itests/reset_cross "${includes[@]}" "${sources[@]}" \
    tests/reset_cross/reset_cross_tb.sv "${libraries[@]}" >"$out/compile.log" 2>&1; then
  cat "$out/compile.log"
  echo "reset-cross: compile failed"
  echo "reset-cross: FAIL"
  exit 1
fi

# simulate, showing each episode as it ends
# Extra arguments for the bench (+seed, +sweeps, +window_ns, or +measure=1 with +episodes, +sched_ns, +reset_ns) come
# from RESET_CROSS_ARGS.
echo "reset-cross: simulating"
set -o pipefail
timeout 300 vvp -n "$out/reset_cross.vvp" ${RESET_CROSS_ARGS:-} 2>&1 | tee "$out/reset_cross.log"
status=$?
if [ $status -eq 124 ]; then
  echo "reset-cross: simulation timed out after 300 s"
fi

# pass a measurement only when every figure was measured
if [ $measure -eq 1 ]; then
  if [ $status -ne 0 ] || ! grep -q "^RESET-CROSS MEASURED" "$out/reset_cross.log" \
      || grep -q "^RESET-CROSS FAIL" "$out/reset_cross.log" || ! grep -q "^MEASURE " "$out/reset_cross.log"; then
    echo "reset-cross: FAIL, the measurement is incomplete"
    exit 1
  fi
  echo "reset-cross: MEASURED"
  exit 0
fi
if [ $status -ne 0 ] || ! grep -q "^RESET-CROSS PASS" "$out/reset_cross.log"; then
  echo "reset-cross: FAIL"
  exit 1
fi
if grep -q "^RESET-CROSS FAIL" "$out/reset_cross.log" || ! grep -q "^SUMMARY episodes" "$out/reset_cross.log"; then
  echo "reset-cross: FAIL, the log is not a clean pass"
  exit 1
fi
echo "reset-cross: PASS"

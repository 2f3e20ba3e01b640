#!/usr/bin/env bash
# Chennai-GRE four-state reset check

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/bench/four_state
mkdir -p "$out"

# take the sources from the arguments, else from design.json
if [ $# -gt 0 ]; then
  sources=("$@")
  includes=()
else
  if [ ! -f design.json ]; then
    echo "four-state: design.json not found"
    exit 1
  fi
  mapfile -t sources < <(python3 -c '
import json
design = json.load(open("design.json"))
for path in design.get("files") or []:
    print(path)
for macro in design.get("macros") or []:
    if isinstance(macro, dict):
        models = macro.get("model") or []
        for path in [models] if isinstance(models, str) else models:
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
  echo "four-state: no sources"
  exit 1
fi

# take kit cells from the platform's own models
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
libraries=()
for library in "$cells"/asap7sc7p5t_*_RVT_TT_*.v; do
  libraries+=(-l "$library")
done
if [ ${#libraries[@]} -eq 0 ]; then
  echo "four-state: no kit cell models in $cells"
  exit 1
fi

# compile with Icarus in four-state mode
echo "four-state: compiling ${#sources[@]} files"
if ! iverilog -g2012 -o "$out/reset_x.vvp" -s reset_x_tb "${includes[@]}" "${sources[@]}" \
    tests/four_state/reset_x_tb.sv "${libraries[@]}" >"$out/compile.log" 2>&1; then
  cat "$out/compile.log"
  echo "four-state: compile failed"
  exit 1
fi

# simulate and read the verdict
echo "four-state: simulating"
timeout 300 vvp -n "$out/reset_x.vvp" >"$out/reset_x.log" 2>&1
status=$?
cat "$out/reset_x.log"
if [ $status -ne 0 ] || ! grep -q "^FOUR-STATE PASS" "$out/reset_x.log"; then
  echo "four-state: FAIL"
  exit 1
fi
echo "four-state: PASS"

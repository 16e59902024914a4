#!/usr/bin/env bash
set -euo pipefail

build_dir=${BUILD_DIR:-build}/checks/fourstate
cells=${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7/verilog/stdcell

# SOURCES
# The RTL instantiates three kit cells (DFFHQNx1, DFFASRHQNx1, ICGx1). Their models are in the SEQ file, and
# the primitives those models use are in the INVBUF file.
sources=(
  tests/cases/fourstate_tb.sv
  tests/cases/fakeram_256x64.sv
  tests/cases/fakeram_256x128.sv
  "${RTL_DIR:-rtl}"/*.sv
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
)
for file in "${sources[@]}"; do
  [[ -f $file ]] || { echo "fourstate: FAIL, missing $file"; exit 2; }
done
command -v iverilog >/dev/null || { echo "fourstate: FAIL, iverilog not found"; exit 2; }
mkdir -p "$build_dir"

# COMPILE
# Icarus reports the kit's ifnone paths and a few always_comb part selects as unsupported. Neither changes
# what is simulated, so those lines are kept in the log and left out of the console.
echo "fourstate: iverilog -g2012 -s fourstate_tb ${sources[*]}"
if ! iverilog -g2012 -s fourstate_tb -o "$build_dir/fourstate.vvp" "${sources[@]}" >"$build_dir/compile.log" 2>&1; then
  cat "$build_dir/compile.log"
  echo "fourstate: FAIL, iverilog stopped"
  exit 2
fi
grep -v -e 'sorry: ifnone with an edge-sensitive path' -e 'sorry: constant selects in always_\* processes' \
  "$build_dir/compile.log" || true

# SIMULATE
echo "fourstate: vvp -n $build_dir/fourstate.vvp $*"
vvp -n "$build_dir/fourstate.vvp" "$@" | tee "$build_dir/simulation.log"
grep -q '^fourstate: PASS$' "$build_dir/simulation.log"

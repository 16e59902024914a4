#!/usr/bin/env bash
set -euo pipefail

build_dir=${BUILD_DIR:-build}
out_dir=$build_dir/checks/scan
threads=${THREADS:-4}
libs=${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7/lib/NLDM
for tool in openroad yosys iverilog vvp; do
  command -v $tool >/dev/null || { echo "scan_shift: FAIL, $tool not found"; exit 2; }
done
mkdir -p "$out_dir"

# NETLISTS AND CHAINS
# Each level's most advanced database gives its netlist and the chain table the patterns are checked against.
# SLICE_NETLIST or TOP_NETLIST puts another netlist under test against the same table.
for level in slice top; do
  variable=${level^^}_ODB
  odb=${!variable:-}
  if [[ -z $odb ]]; then
    for stage in final place; do
      odb=$build_dir/$level/$stage.odb
      [[ -f $odb ]] && break
    done
  fi
  [[ -f $odb ]] || { echo "scan_shift: FAIL, no database for the $level ($odb)"; exit 2; }
  echo "scan_shift: openroad scripts/scan_netlist.tcl on $odb"
  LEVEL=$level ODB=$odb OUT_DIR=$out_dir openroad -exit -no_init -threads "$threads" \
    -log "$out_dir/${level}_netlist.log" scripts/scan_netlist.tcl >/dev/null
done
slice_netlist=${SLICE_NETLIST:-$out_dir/slice.v}
top_netlist=${TOP_NETLIST:-$out_dir/top.v}

# A slice chain at the top has the flops and inversions of its chain in the slice, plus the top's own.
awk '
  FNR == NR { flops[$2] = $3; inversions[$2] = $4; next }
  $1 == "chain" { print $2, $3, $4 }
  $1 == "link" { print $2, flops[$3], inversions[$3] + $4 }
' "$out_dir/slice_chains.txt" "$out_dir/top_chains.txt" | sort -n > "$out_dir/chains.txt"
echo "scan_shift: $(wc -l < "$out_dir/chains.txt") chains, longest $(sort -k2 -n "$out_dir/chains.txt" | tail -1 | cut -d' ' -f2) flops"

# CELL MODELS
# Every kit cell but the clock gate gets its model from the Liberty function at SS. The clock gate's model is
# in tests/cases/scan_cells.v.
liberty=("$libs"/asap7sc7p5t_{INVBUF,AO,OA,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_2*.lib.gz "$libs"/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_SS_nldm_220123.lib)
commands=""
for file in "${liberty[@]}"; do
  [[ -f $file ]] || { echo "scan_shift: FAIL, missing $file"; exit 2; }
  commands+="read_liberty -ignore_miss_func $file; "
done
yosys -q -l "$out_dir/cells.log" -p "${commands}write_verilog -noattr $out_dir/cells.v"
echo "scan_shift: cell models from ${#liberty[@]} Liberty files in $out_dir/cells.v"

# SIMULATION
sources=(tests/cases/scan_shift_tb.sv "$top_netlist" "$slice_netlist" "$out_dir/cells.v" tests/cases/scan_cells.v
  tests/cases/fakeram_256x64.sv tests/cases/fakeram_256x128.sv)
for file in "${sources[@]}"; do
  [[ -f $file ]] || { echo "scan_shift: FAIL, missing $file"; exit 2; }
done
echo "scan_shift: iverilog -g2012 -s scan_shift_tb ${sources[*]}"
if ! iverilog -g2012 -s scan_shift_tb -o "$out_dir/scan_shift.vvp" "${sources[@]}" >"$out_dir/compile.log" 2>&1; then
  cat "$out_dir/compile.log"
  echo "scan_shift: FAIL, iverilog stopped"
  exit 2
fi
vvp -n "$out_dir/scan_shift.vvp" "+chains=$out_dir/chains.txt" | tee "$out_dir/simulation.log"
grep -q '^scan_shift: PASS' "$out_dir/simulation.log"

#!/usr/bin/env bash
# Four-state check after reset on the engine's final netlists, in the four-state simulator (tools/four_state_sim.sh)
#
# Usage: scripts/four_state.sh TOP_NETLIST SLICE_NETLIST OUT_DIR
set -euo pipefail

top=$1
slice=$2
out=$3
mkdir -p "$out"
here=$(cd "$(dirname "$0")" && pwd)
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM

# Functional cell models from the kit's Liberty, written at run time outside the repository
reads=""
for kind in AO INVBUF OA SIMPLE; do
  for vt in L R; do
    zcat "$nldm"/asap7sc7p5t_${kind}_${vt}VT_SS_nldm_*.lib.gz > "$out/${kind}_${vt}.lib"
    reads="$reads read_liberty -ignore_miss_func $out/${kind}_${vt}.lib;"
  done
done
for vt in L R; do
  cp "$nldm"/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib "$out/SEQ_${vt}.lib"
  reads="$reads read_liberty -ignore_miss_func $out/SEQ_${vt}.lib;"
done
yosys -q -p "$reads write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1

# Cells that only fill rows or tap wells have no pins and no function
cat "$top" "$slice" | grep -oE '^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]*' | sort -u \
  | sed 's/^ *\(.*\)/module \1;\nendmodule/' > "$out/physical.v"

{
  echo "$out/cells.v"
  echo "$out/physical.v"
  echo "$here/scan_shift/clock_gate.sv"
  ls macros/*.sv
  echo "$slice"
  echo "$top"
  echo "$here/four_state/reset_x_tb.sv"
} > "$out/files.f"

bash tools/four_state_sim.sh "$out/files.f" reset_x_tb "$out/run.log" || true
grep '^XCHECK' "$out/run.log" || { tail -20 "$out/run.log"; echo "four-state check: the simulation did not finish"; exit 1; }
grep -q '^XCHECK PASS' "$out/run.log"

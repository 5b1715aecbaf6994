#!/usr/bin/env bash
# Scan shift check on a level's final netlist: every chain must shift from scan_in to scan_out
#
# Usage: scripts/scan_shift.sh LEVEL NETLIST OUT_DIR [SLICE_NETLIST]
# For tmr_top the slices stand in as two-flop shift registers built from the slice
# netlist's port list, so the top's own chains and its wiring of the slices' chains are
# shifted; the slice's own chains are shifted by the run on tmr_slice.
set -euo pipefail

level=$1
netlist=$2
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
grep -oE '^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]*' "$netlist" | sort -u | sed 's/^ *\(.*\)/module \1;\nendmodule/' > "$out/physical.v"

sources=("$out/cells.v" "$out/physical.v" "$here/scan_shift/clock_gate.sv" macros/*.sv "$netlist")
defines=()
if [ "$level" = tmr_top ]; then
  slice=${4:?the top needs the slice netlist for its port list}
  # The slice's header and port declarations, with a two-flop shift register in each chain
  awk '/^module tmr_slice/ { on = 1 } on && !head { print; if (/\);/) head = 1; next }
       on && /^ *(input|output)/ { print } on && /^ *wire/ { exit }' "$slice" > "$out/slice_stub.v"
  cat >> "$out/slice_stub.v" <<'STUB'
  reg [2:0] stage_0;
  reg [2:0] stage_1;
  always @(posedge clk) begin
    stage_0 <= scan_in;
    stage_1 <= stage_0;
  end
  assign scan_out = stage_1;
endmodule
STUB
  sources+=("$out/slice_stub.v")
  defines=(-DSCAN_TOP -GCHAINS=16 -GCYCLES=10000)
else
  defines=(-GCHAINS=3 -GCYCLES=16000)
fi

verilator --binary --timing --timescale 1ns/1ps --build-jobs 8 --output-split 20000 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING -Wno-MULTIDRIVEN \
  --x-initial unique --x-assign unique --top-module scan_shift_tb -o scan_shift --Mdir "$out/obj" \
  "${defines[@]}" "${sources[@]}" "$here/scan_shift/scan_shift_tb.sv" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "scan shift: the netlist did not build"; exit 1; }
"$out/obj/scan_shift" +verilator+rand+reset+2 > "$out/run.log" 2>&1 || true
grep '^SCAN' "$out/run.log" || true
grep -q '^SCAN PASS' "$out/run.log"

#!/usr/bin/env bash
# Equivalence of a level's final netlist with its RTL, by eqcheck
#
# Usage: tools/equivalence.sh LEVEL FINAL_NETLIST STAGES_DIR OUT_DIR
# The reference is the RTL written by gatesyn ref; the synthesis run's stages guide the proof.
# Scan is held off (scan_en = 0) and the scan outputs, which the RTL ties low and the layout
# joins to the chains, are taken off both sides. Only exit 0 of eqcheck passes.
set -euo pipefail

level=$1
netlist=$2
stages=$(realpath "$3")
mkdir -p "$4/in"
out=$(realpath "$4")
root=$(pwd)
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM

libs=()
for kind in AO INVBUF OA SIMPLE; do
  for vt in L R; do
    libs+=("$(ls "$nldm"/asap7sc7p5t_${kind}_${vt}VT_SS_nldm_2*.lib.gz)")
  done
done
libs+=("$nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" "$nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")
if [ "$level" = tmr_slice ]; then
  libs+=("$nldm/fakeram_256x128.lib" "$nldm/fakeram_256x64.lib" "$nldm/fakeregfile_128x64.lib")
  boxes=()
else
  libs+=("$nldm/fakeram_256x64.lib" "$nldm/fakeregfile_128x64.lib")
  boxes=(--blackbox tmr_slice)
fi
rtl=$(python3 -c "import json; print(' '.join('$root/' + f for f in json.load(open('designs/$level.json'))['files']))")

# The reference: the RTL, without the scan outputs
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
gatesyn ref --top "$level" "${lib_args[@]}" "${boxes[@]}" -o "$out/in/ref.v" --findings "$out/in/findings.txt" \
  --remove-port scan_out $rtl > "$out/ref.log" 2>&1

# The candidate: the final netlist without the scan outputs and without the cells that only fill rows
python3 - "$netlist" "$out/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
end = text.index(");")
header = re.sub(r",\s*scan_out\b", "", text[:end])
header = re.sub(r"\bscan_out\s*,", "", header)
body = re.sub(r"\n\s*output\s*(\[\d+:0\])?\s*scan_out;", lambda m: "\n wire %s scan_out;" % (m.group(1) or ""), text[end:], count=1)
body = re.sub(r"\n\s*(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]*\s+\S+\s*\(\);", "", body)
open(sys.argv[2], "w").write(header + body)
PY

# At the top the stages name the slice, which is a black box: give each stage file the box's ports
if [ "$level" = tmr_top ]; then
  rm -rf "$out/in/stages"
  cp -r "$stages" "$out/in/stages"
  for stage in "$out"/in/stages/*.v; do
    cat "$out/in/ref.v.boxes" >> "$stage"
  done
  stages=$out/in/stages
fi

quoted=$(printf "'%s', " "${libs[@]}")
clocks="['clk']"
constants="{scan_en: 0}"
if [ "$level" = tmr_top ]; then
  clocks="['clk', 'time_clk', 'tck']"
fi
cat > "$out/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${quoted%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: $clocks
constants: $constants
hints: ['$stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: 1200
JOB
if [ "$level" = tmr_top ]; then
  echo "control_rule: off" >> "$out/job.yaml"
fi
cd "$out"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict" run.log | tail -1
exit $status

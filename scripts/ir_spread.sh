#!/usr/bin/env bash
# Top static IR drop with each slice's current spread along its M6 supply straps
#
# Usage: scripts/ir_spread.sh OUT_DIR [PIECE_UM]
# The sign-off command draws a slice's whole current at the centre of each of its supply pin shapes. This
# check cuts each M6 strap of the slice's abstract into pieces of PIECE_UM (2.56 um by default; 0 keeps the
# abstract as it is), so the current enters along the straps, and solves the top's grid from the bumps of
# signoff/tmr_top.bumps.toml with the top's cell powers and the slice's power from the two sign-off runs.
# Fails when a net drops more than the top's limit and signoff/pending does not list "ir_spread".
set -uo pipefail
out=$1
piece=${2:-2.56}
signoff_dir=${SIGNOFF_DIR:-build/signoff}
mkdir -p "$out"

# Gather the inputs
for file in "$signoff_dir/tmr_top/power/instances.tsv" "$signoff_dir/tmr_slice/report.json" \
    build/tmr_slice/views/tmr_slice.lef build/tmr_top/final.def signoff/tmr_top.bumps.toml; do
  [ -f "$file" ] || { echo "ir_spread: $file is missing"; exit 1; }
done
limit=$(python3 -c "import tomllib; print(tomllib.load(open('signoff/tmr_top.limits.toml', 'rb'))['limits']['ir_drop_pct'])") \
  || { echo "ir_spread: no ir_drop_pct in signoff/tmr_top.limits.toml"; exit 1; }
python3 - "$out" "$piece" "$signoff_dir" <<'EOF' || exit 1
import json, re, sys, tomllib
out, piece, signoff_dir = sys.argv[1], float(sys.argv[2]), sys.argv[3]

# Instance powers: the top's cells and macros, and each slice at its own run's full-load power
slice_mw = json.load(open(f"{signoff_dir}/tmr_slice/report.json"))["figures"]["power_mw"]
with open(f"{out}/power.txt", "w") as table:
    rows = 0
    for line in open(f"{signoff_dir}/tmr_top/power/instances.tsv"):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "instance":
            table.write(f"{{{fields[0]}}} {fields[-1]}\n")
            rows += 1
    for index in range(4):
        table.write(f"u_slice{index} {slice_mw / 1000}\n")
print(f"ir_spread: {rows} top instances, each slice at {slice_mw:.2f} mW")

# Feed points
power = tomllib.load(open("signoff/tmr_top.bumps.toml", "rb"))["power"]
for net in ("VDD", "VSS"):
    with open(f"{out}/{net}.sources.txt", "w") as table:
        for layer, x, y in power["sources"][net]:
            table.write(f"{layer} {x} {y}\n")

# Cut the slice's supply straps into pieces
lef = open("build/tmr_slice/views/tmr_slice.lef").read().split("\n")
result, net, layer, cut = [], None, None, 0
for line in lef:
    match = re.match(r"\s*PIN (VDD|VSS)\s*$", line)
    if match:
        net = match.group(1)
    elif net and re.match(rf"\s*END {net}\s*$", line):
        net = None
    match = re.match(r"\s*LAYER (\S+)", line)
    if match:
        layer = match.group(1)
    match = re.match(r"(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
    if net and layer == "M6" and match and piece > 0:
        indent = match.group(1)
        x0, y0, x1, y1 = (float(v) for v in match.groups()[1:])
        count = max(1, round((x1 - x0) / piece))
        step = (x1 - x0) / count
        for index in range(count):
            result.append(f"{indent}RECT {x0 + index * step:.3f} {y0} {x0 + (index + 1) * step:.3f} {y1} ;")
        cut += 1
        continue
    result.append(line)
open(f"{out}/tmr_slice.lef", "w").write("\n".join(result))
print(f"ir_spread: {cut} supply straps of the slice cut into pieces of {piece} um")
EOF

# Solve each net
failed=0
: > "$out/summary.txt"
for net in VDD VSS; do
  line=$(IR_NET=$net IR_OUT=$out IR_SLICE_LEF=$out/tmr_slice.lef IR_POWER=$out/power.txt \
    IR_SOURCES=$out/$net.sources.txt IR_SOURCE_UM=1.5 IR_VOLTS=0.7 openroad -no_splash -no_init -threads 4 -exit scripts/ir_spread.tcl 2>&1 \
    | tee "$out/$net.log" | grep '^ir: [A-Z]* [0-9]')
  if [ -z "$line" ]; then
    echo "ir_spread: $net did not finish" | tee -a "$out/summary.txt"
    failed=1
    continue
  fi
  echo "$line (limit $limit%)" | tee -a "$out/summary.txt"
  read -r _ _ _ pct _ <<< "$line"
  if awk -v v="$pct" -v l="$limit" 'BEGIN { exit !(v > l) }'; then
    if grep -q "^ir_spread " signoff/pending; then
      echo "ir_spread: $net over the limit, listed in signoff/pending"
    else
      echo "ir_spread: $net over the limit and not listed in signoff/pending"
      failed=1
    fi
  fi
done
exit $failed

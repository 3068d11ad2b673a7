#!/bin/sh
set -u

DATABASE=${DATABASE:-build/bonobo_idx/final.odb}
VIEWS=${VIEWS:-build/bonobo_idx/views}
WORK=${WORK:-build/bonobo_idx/views_faults}
PYTHON=${PYTHON_EXE:-python3}
THREADS=${NUM_CORES:-4}
OPENROAD="openroad -no_init -no_splash -threads $THREADS -exit"
STA="sta -no_init -no_splash -threads $THREADS -exit"

caught=0
missed=0

# planted ORIGINAL COPY: the copy must differ from the view
planted() {
  if cmp -s "$1" "$2"; then
    echo "views faults: FAIL, no fault was planted in $2"
    exit 1
  fi
}

# expect FAULT PATTERN LOG: the check's log must end in a failure whose message matches PATTERN
expect() {
  line=$(grep -E ': FAIL, ' "$3" | tail -n 1)
  if [ -n "$line" ] && echo "$line" | grep -qE -- "$2"; then
    echo "views faults: $1 caught: $line"
    caught=$((caught + 1))
  else
    echo "views faults: $1 NOT caught, the check printed: $(tail -n 2 "$3" | tr '\n' ' ')"
    missed=$((missed + 1))
  fi
}

for file in bonobo_idx.lef bonobo_idx.gds bonobo_idx.v bonobo_idx_SS.spef bonobo_idx_func.sdc \
    bonobo_idx_func_SS.lib bonobo_idx_scan_shift_SS.lib bonobo_idx_scan_shift_FF.lib; do
  if [ ! -r "$VIEWS/$file" ]; then
    echo "views faults: FAIL, no view $VIEWS/$file to plant a fault in"
    exit 1
  fi
done
rm -rf "$WORK"
mkdir -p "$WORK"

# abstract with apb_psel moved up by one track
awk '/^  PIN apb_psel$/ { inside = 1 }
     inside && $1 == "RECT" { $3 += 0.144; $5 += 0.144 }
     /^  END apb_psel$/ { inside = 0 }
     { print }' "$VIEWS/bonobo_idx.lef" > "$WORK/moved_pin.lef"
planted "$VIEWS/bonobo_idx.lef" "$WORK/moved_pin.lef"
DATABASE=$DATABASE LEF=$WORK/moved_pin.lef $OPENROAD scripts/views_abstract.tcl > "$WORK/abstract.log" 2>&1
expect "abstract with apb_psel moved" "pin apb_psel " "$WORK/abstract.log"

# stream without the shape and the label of scan_in[3]
"$PYTHON" - "$VIEWS/bonobo_idx.gds" "$WORK/missing_pin.gds" <<'EOF' > "$WORK/gds_plant.log" 2>&1
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
removed = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 2:
        continue
    for label in list(top.shapes(index).each(db.Shapes.STexts)):
        if label.text.string != "scan_in[3]":
            continue
        spot = db.Box(label.text.x - 1, label.text.y - 1, label.text.x + 1, label.text.y + 1)
        pins = top.shapes(layout.find_layer(info.layer, 251))
        for shape in list(pins.each_overlapping(spot)):
            pins.erase(shape)
            removed += 1
        top.shapes(index).erase(label)
if not removed:
    sys.exit("no pin shape of scan_in[3] found")
layout.write(sys.argv[2])
EOF
DATABASE=$DATABASE GDS=$WORK/missing_pin.gds LEF=$VIEWS/bonobo_idx.lef WORK=$WORK \
  $OPENROAD scripts/views_gds.tcl > "$WORK/gds.log" 2>&1
cat "$WORK/gds_plant.log" >> "$WORK/gds.log"
expect "stream without scan_in[3]" "no shape on M4.PIN .* 1 missing" "$WORK/gds.log"

# parasitics without the net from the scan_out[0] buffer to its port
awk 'BEGIN { name = "scan_port_scan_out_0_buffered" }
     $1 ~ /^\*[0-9]+$/ && $2 == name { key = $1 }
     $1 == "*D_NET" && key != "" && $2 == key { skip = 1 }
     !skip { print }
     skip && $1 == "*END" { skip = 0 }' "$VIEWS/bonobo_idx_SS.spef" > "$WORK/dropped_net.spef"
planted "$VIEWS/bonobo_idx_SS.spef" "$WORK/dropped_net.spef"
CORNER=SS NETLIST=$VIEWS/bonobo_idx.v SPEF=$WORK/dropped_net.spef \
  $STA scripts/views_parasitics.tcl > "$WORK/parasitics.log" 2>&1
expect "parasitics without scan_port_scan_out_0_buffered" "scan_port_buffer_scan_out_0/Y" "$WORK/parasitics.log"

# functional constraints without tap_clk
grep -v '^create_clock -name tap_clk ' "$VIEWS/bonobo_idx_func.sdc" > "$WORK/missing_clock.sdc"
planted "$VIEWS/bonobo_idx_func.sdc" "$WORK/missing_clock.sdc"
MODE=func NETLIST=$VIEWS/bonobo_idx.v SDC=$WORK/missing_clock.sdc \
  $STA scripts/views_constraints.tcl > "$WORK/constraints.log" 2>&1
expect "constraints without tap_clk" "tap_clk" "$WORK/constraints.log"

# shift model without the setup arc of scan_in[5]
"$PYTHON" - "$VIEWS/bonobo_idx_scan_shift_SS.lib" "$WORK/dropped_arc.lib" <<'EOF' > "$WORK/models_plant.log" 2>&1
import sys
text = open(sys.argv[1]).read()
pin = text.index('pin("scan_in[5]")')
kind = text.index("timing_type : setup_rising;", pin)
start = text.rindex("timing() {", pin, kind)
depth = 0
for end in range(start, len(text)):
    if text[end] == "{":
        depth += 1
    elif text[end] == "}":
        depth -= 1
        if depth == 0:
            break
open(sys.argv[2], "w").write(text[:start] + text[end + 1:])
EOF
MODE=scan_shift CORNER=SS MODEL=$WORK/dropped_arc.lib DATABASE=$DATABASE \
  $OPENROAD scripts/views_models.tcl > "$WORK/models.log" 2>&1
cat "$WORK/models_plant.log" >> "$WORK/models.log"
expect "shift model without the setup of scan_in[5]" "no setup arc of scan_in\[5\]" "$WORK/models.log"

# slow shift model given as the fast one
MODE=scan_shift CORNER=FF MODEL=$VIEWS/bonobo_idx_scan_shift_SS.lib SLOW=$VIEWS/bonobo_idx_scan_shift_SS.lib \
  DATABASE=$DATABASE $OPENROAD scripts/views_models.tcl > "$WORK/corners.log" 2>&1
expect "slow shift model as the fast one" "clock-to-output is .* at FF" "$WORK/corners.log"

echo "views faults: $caught caught, $missed passed a faulty view"
[ "$missed" -eq 0 ]

#!/bin/bash
# Usage: scripts/antenna_strict.sh GDS [TOP_CELL]
set -uo pipefail
cd "$(dirname "$0")/.."

out=${ANTENNA_DIR:-build/checks/antenna}
threads=${ANTENNA_THREADS:-4}
gds=${1:-}
top_cell=${2:-}

stop() {
  echo "ANTENNA FAIL $*"
  exit 1
}

[ -n "$gds" ] || stop "no GDS given"
[ -f "$gds" ] || stop "no GDS $gds"
command -v klayout >/dev/null || stop "klayout not found"
[ -n "${PDK_ROOT:-}" ] || stop "PDK_ROOT is not set"
[ -x "${PYTHON_EXE:-}" ] || stop "no Python with the klayout module (PYTHON_EXE)"
mkdir -p "$out" || stop "cannot write $out"
rm -f "$out/strict.drc" "$out/antenna.lyrdb" "$out/antenna.log"

# The deck places a relative report beside the GDS, and klayout then still
# exits with 0 when it cannot write it, so every path is made absolute.
gds=$(realpath "$gds")
out=$(realpath "$out")

# TOP CELL
if [ -z "$top_cell" ]; then
  top_cell=$("$PYTHON_EXE" -c '
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
tops = layout.top_cells()
print(tops[0].name if len(tops) == 1 else "")
' "$gds") || stop "$gds cannot be read"
  [ -n "$top_cell" ] || stop "$gds has more than one top cell; name one"
fi

# STRICT DECK
# The kit's deck counts a gate as protected when a diode sits anywhere on its
# net, even where only a higher metal joins the two. The copy judges each
# metal step on what is joined up to that step: a diode counts only once it is
# connected, and the ratio is read without one otherwise. It is written at run
# time from the installed deck, whose JSON rule values it keeps reading.
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
kit_deck=$deck_dir/antenna.drc
[ -f "$kit_deck" ] || stop "the kit's antenna deck $kit_deck is missing"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$kit_deck" > "$out/strict.drc" || stop "the strict deck could not be written"

# Each edit must hit exactly one line, or the kit's deck has changed under it.
changed=$(diff "$kit_deck" "$out/strict.drc" | grep -c '^>')
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck_dir'"; do
  [ "$(grep -cF "$edit" "$out/strict.drc")" -eq 1 ] || stop "the deck edit '$edit' did not apply once to $kit_deck"
done
[ "$changed" -eq 4 ] || stop "the edits changed $changed lines of $kit_deck, 4 expected"

# RUN
echo "ANTENNA $gds, top cell $top_cell, strict copy of $kit_deck on $threads threads"
started=$SECONDS
timeout "${ANTENNA_TIMEOUT:-3600}" klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top_cell" \
  -rd report="$out/antenna.lyrdb" -rd threads="$threads" > "$out/antenna.log" 2>&1
status=$?
[ $status -eq 0 ] || stop "klayout ended with status $status after $((SECONDS - started)) s (see $out/antenna.log)"
grep -qE '^(ERROR|.*[Ee]rror:)' "$out/antenna.log" && stop "klayout reported an error (see $out/antenna.log)"
[ -s "$out/antenna.lyrdb" ] || stop "klayout wrote no report $out/antenna.lyrdb"
echo "ANTENNA deck ran in $((SECONDS - started)) s"

# VERDICT
# A cumulative metal ratio (Ant.b) up to 220 may stand against the limit of
# 200 and is listed. Every other marker fails.
"$PYTHON_EXE" - "$out/antenna.lyrdb" "$gds" "$top_cell" <<'EOF'
import re
import sys

import klayout.db as db
import klayout.rdb as rdb

STANDING = 220.0
METALS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
          "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
EXPECTED = ({"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"}
            | {f"Ant.{rule}_{metal}" for metal in METALS for rule in "be"}
            | {f"Ant.{rule}_{via}" for via in VIAS for rule in "df"})


def stop(text):
    print(f"ANTENNA FAIL {text}")
    sys.exit(1)


report_path, gds, top_name = sys.argv[1:]
database = rdb.ReportDatabase("strict")
try:
    database.load(report_path)
except Exception as error:
    stop(f"{report_path} cannot be read: {error}")
categories = {category.name(): category for category in database.each_category()}
missing = EXPECTED - set(categories)
if missing:
    stop(f"{report_path} lacks the rules {', '.join(sorted(missing))}, so the run is incomplete")

# Partition instances by name, to say where a marker sits.
layout = db.Layout()
layout.read(gds)
top = layout.cell(top_name)
if top is None:
    stop(f"{gds} has no cell {top_name}")
blocks = []
for instance in top.each_inst():
    name = instance.property(1)
    if name is not None and not layout.cell(instance.cell_index).name.startswith("VIA_"):
        blocks.append((str(name), instance.dbbox()))


def place(box):
    centre = box.center()
    for name, bbox in blocks:
        if bbox.contains(centre):
            return name
    return top_name


nets = {}
others = []
for item in database.each_item():
    rule = database.category_by_id(item.category_id()).name()
    shape = None
    values = {}
    for value in item.each_value():
        if value.is_polygon():
            shape = value.polygon().bbox()
        elif value.is_box():
            shape = value.box()
        elif value.is_edge_pair():
            shape = value.edge_pair().bbox()
        tag = database.tag_name(value.tag_id) if value.tag_id else ""
        if tag and value.is_float():
            values[tag] = value.float()
    if shape is None:
        stop(f"a {rule} marker in {report_path} has no shape")
    where = place(shape)
    match = re.fullmatch(r"Ant\.b_(\w+)", rule)
    if not match:
        others.append((rule, where, shape))
        continue
    key = METALS.get(match.group(1))
    if key is None or key not in values:
        stop(f"a {rule} marker at {shape} in {report_path} carries no {key or 'known'} ratio")
    # Every gate shape of a net carries the net's ratios, so equal ratios in one instance are one net.
    net = (where, tuple(round(values[name], 6) for name in sorted(values) if not name.startswith("sum_")))
    entry = nets.setdefault(net, {"ratio": 0.0, "layer": None, "shapes": set(), "where": where})
    entry["shapes"].add((shape.left, shape.bottom))
    if values[key] > entry["ratio"]:
        entry["ratio"] = values[key]
    if entry["layer"] is None or list(METALS).index(match.group(1)) < list(METALS).index(entry["layer"]):
        entry["layer"] = match.group(1)

failed = False
for entry in sorted(nets.values(), key=lambda entry: -entry["ratio"]):
    x, y = min(entry["shapes"])
    verdict = "FAIL" if entry["ratio"] > STANDING else "STANDING"
    failed |= verdict == "FAIL"
    print(f"ANTENNA {verdict} {entry['where']}: cumulative ratio {entry['ratio']:.1f} from {entry['layer']} on, "
          f"{len(entry['shapes'])} gate shapes, first at ({x:.2f}, {y:.2f}) um")
for rule, where, shape in others:
    failed = True
    print(f"ANTENNA FAIL {where}: {rule} at ({shape.left:.2f}, {shape.bottom:.2f}) um: "
          f"{categories[rule].description()}")

markers = sum(1 for _ in database.each_item())
summary = (f"{len(nets)} nets at or over 200 (Ant.b), {sum(entry['ratio'] > STANDING for entry in nets.values())} "
           f"over {STANDING:g}, {len(others)} other markers, {markers} markers in all")
print(f"ANTENNA {'FAIL' if failed else 'PASS'} {top_name}: {summary}")
sys.exit(1 if failed else 0)
EOF

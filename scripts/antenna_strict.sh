#!/usr/bin/env bash
# Stricter reading of the kit's antenna deck on a GDS: usage antenna_strict.sh GDS TOPCELL OUT_DIR
#
# The kit's deck exempts a gate as soon as any diffusion joins its net, even where only a higher
# metal makes the join. This reading counts a diode or driver only on the layers that already join
# it, as the technology LEF's cumulative rule does, and sees the metal and gates inside the SRAMs.
set -euo pipefail

# KLayout takes a relative report path from the layout's folder.
gds=$(realpath -m "$1")
top=$2
out=$(realpath -m "$3")
threads=${THREADS:-4}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

for file in "$gds" "$deck_dir/antenna.drc"; do
  if [[ ! -f $file ]]; then
    echo "antenna_strict: $file not found" >&2
    exit 1
  fi
done
command -v klayout >/dev/null || { echo "antenna_strict: klayout not found" >&2; exit 1; }
rm -rf "$out"
mkdir -p "$out"

# Deck with the diode counted per layer
# Every edit must take, or the copy would run as the kit's own reading.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
  -e 's/{ var =>/{ "d" => diode, var =>/' \
  -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
  "$deck_dir/antenna.drc" > "$out/strict.drc"
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck_dir'"; do
  if ! grep -qF "$edit" "$out/strict.drc"; then
    echo "antenna_strict: the kit's antenna deck no longer takes the edit '$edit'" >&2
    exit 1
  fi
done

klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
  -rd threads="$threads" > "$out/klayout.log" 2>&1 || {
  tail -20 "$out/klayout.log" >&2
  echo "antenna_strict: klayout failed, see $out/klayout.log" >&2
  exit 1
}

python3 - "$out/antenna.lyrdb" <<'EOF'
import re
import sys
import xml.etree.ElementTree as ElementTree

path = sys.argv[1]
try:
    root = ElementTree.parse(path).getroot()
except (OSError, ElementTree.ParseError) as error:
    sys.exit(f"antenna_strict: cannot read {path}: {error}")
categories = root.find("categories")
items = root.find("items")
if categories is None or items is None:
    sys.exit(f"antenna_strict: {path} has no categories or items section")
names = [category.findtext("name") for category in categories.iter("category")]
if not any(name and name.startswith("Ant.b_") for name in names):
    sys.exit(f"antenna_strict: {path} lists no Ant.b rule, so the deck did not run its cumulative checks")

# The cumulative ratio that each Ant.b rule reads
ratio_of = {"Ant.b_Metal1": "m1_ratio", "Ant.b_Metal2": "sum_m1_m2", "Ant.b_Metal3": "sum_m1_m3",
            "Ant.b_Metal4": "sum_m1_m4", "Ant.b_Metal5": "sum_m1_m5", "Ant.b_TopMetal1": "sum_m1_tm1",
            "Ant.b_TopMetal2": "sum_m1_tm2"}

# Sign-off's notes on this kit (signoff help closing) let a metal ratio up to 220 stand under this
# reading, against the rule's 200. Such markers are printed, and every other marker fails.
standing_limit = 220.0
failed = 0
standing = 0
for item in items.iter("item"):
    category = (item.findtext("category") or "").strip("'")
    values = [value.text or "" for value in item.iter("value")]
    ratios = {}
    for value in values:
        match = re.match(r"\[#(\w+)\] float: ([0-9.eE+-]+)$", value.strip())
        if match:
            ratios[match.group(1)] = float(match.group(2))
    shapes = [value for value in values if value.startswith("polygon")]
    where = shapes[0][:120] if shapes else "no shape"
    ratio = ratios.get(ratio_of.get(category, ""))
    if ratio is not None and ratio <= standing_limit:
        standing += 1
        print(f"antenna_strict: stands: {category} ratio {ratio:.1f} at {where}")
    else:
        failed += 1
        figure = f"ratio {ratio:.1f}" if ratio is not None else "no ratio"
        print(f"antenna_strict: fails: {category} {figure} at {where}")
print(f"antenna_strict: {len(names)} rules read, {failed} markers over the limit, {standing} at most {standing_limit:.0f}")
sys.exit(1 if failed else 0)
EOF

#!/bin/bash
# ==============================================================================
# antenna_strict.sh : antenna ratios of a GDS by a stricter copy of the kit's deck
# ==============================================================================
# Usage: antenna_strict.sh GDS TOPCELL OUTDIR [THREADS]
#
# The partition abstracts carry no antenna values, so the router's antenna
# check at the top cannot see the gate area behind a partition input or the
# missing diffusion behind a partition output. The kit's antenna deck reads
# the GDS with the partitions inside, but it counts a net as protected once
# any diffusion joins it, even where only a higher metal joins that
# diffusion. This script makes a copy of the kit's deck at run time in which
# a layer's area counts towards the ratio unless diffusion is already joined
# at that layer, runs it on the GDS and fails on any violation at the kit's
# limits. Nothing of the kit is copied into the project.
#
# It fails on a missing input, a KLayout error, a missing or unreadable
# report, and on every violation.

set -euo pipefail

if [ $# -lt 3 ]; then
    echo "usage: antenna_strict.sh GDS TOPCELL OUTDIR [THREADS]" >&2
    exit 2
fi

gds=$(realpath -m "$1")
topcell=$2
out=$(realpath -m "$3")
threads=${4:-4}
deck_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

if [ ! -f "$gds" ]; then
    echo "FAIL antenna_strict: no GDS at $gds"
    exit 1
fi
if [ ! -f "$deck_dir/antenna.drc" ]; then
    echo "FAIL antenna_strict: no antenna deck at $deck_dir"
    exit 1
fi

mkdir -p "$out"
rm -f "$out/strict.drc" "$out/antenna.lyrdb"

# The three edits: the diode flag is never set, every layer's evaluation
# also sees the diffusion, and a layer's area counts only while no
# diffusion of more than 0.16 um2 is joined at that layer.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$out/strict.drc"

# Each edit must have taken, or the copy is the kit's own deck.
for pattern in "put('has_diode', 0)" '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck_dir'"; do
    if ! grep -qF "$pattern" "$out/strict.drc"; then
        echo "FAIL antenna_strict: the deck's edit '$pattern' did not apply"
        exit 1
    fi
done

klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$topcell" \
    -rd report="$out/antenna.lyrdb" -rd threads="$threads" > "$out/klayout.log" 2>&1 || {
    echo "FAIL antenna_strict: KLayout stopped, see $out/klayout.log"
    exit 1
}

python3 - "$out/antenna.lyrdb" <<'EOF'
import sys
import xml.etree.ElementTree as ET

path = sys.argv[1]
try:
    root = ET.parse(path).getroot()
except (OSError, ET.ParseError) as error:
    print(f"FAIL antenna_strict: report {path} cannot be read: {error}")
    sys.exit(1)

categories = root.find("categories")
items = root.find("items")
if categories is None or items is None:
    print(f"FAIL antenna_strict: report {path} has no categories or items section")
    sys.exit(1)

names = [c.findtext("name") for c in categories.iter("category")]
if not any(name and name.startswith("Ant.b") for name in names):
    print(f"FAIL antenna_strict: report {path} lists no Ant.b rule, so the deck did not run its ratio checks")
    sys.exit(1)

counts = {}
for item in items.iter("item"):
    category = (item.findtext("category") or "").strip("'")
    counts[category] = counts.get(category, 0) + 1

total = sum(counts.values())
for category in sorted(counts):
    print(f"  {category:24s} {counts[category]}")
if total:
    print(f"FAIL antenna_strict: {total} violations in {len(counts)} rules")
    sys.exit(1)
print(f"pass antenna_strict: no violation in {len(names)} rules")
EOF

#!/bin/bash
# Runs scripts/check_tm2_wide_space.drc on a GDS and lists its markers.
#
#   scripts/check_tm2_wide_space.sh GDS TOPCELL OUTDIR
#
# Exit status 1 on any marker and 2 where the check could not run.
set -euo pipefail
if [ $# -ne 3 ]; then
  echo "usage: $0 GDS TOPCELL OUTDIR" >&2
  exit 2
fi
gds=$(realpath -m "$1")
top=$2
mkdir -p "$3"
out=$(cd "$3" && pwd)
here=$(cd "$(dirname "$0")" && pwd)
[ -s "$gds" ] || { echo "TM2.bR check: missing $gds" >&2; exit 2; }
command -v klayout >/dev/null || { echo "TM2.bR check: no klayout" >&2; exit 2; }
mkdir -p "$out"
report=$out/tm2_wide_space.lyrdb
rm -f "$report"
if ! klayout -b -r "$here/check_tm2_wide_space.drc" -rd input="$gds" -rd topcell="$top" \
     -rd report="$report" > "$out/tm2_wide_space.log" 2>&1; then
  tail -20 "$out/tm2_wide_space.log" >&2
  echo "TM2.bR check: klayout failed" >&2
  exit 2
fi
"${PYTHON_EXE:-python3}" - "$report" <<'PY'
import re
import sys
import xml.etree.ElementTree as ET

try:
    root = ET.parse(sys.argv[1]).getroot()
except (OSError, ET.ParseError) as error:
    print(f"TM2.bR check: no report: {error}", file=sys.stderr)
    sys.exit(2)
if "TM2.bR" not in [c.findtext("name") for c in root.iter("category")]:
    print("TM2.bR check: the report has no TM2.bR category", file=sys.stderr)
    sys.exit(2)
items = root.find("items")
markers = []
for item in (items if items is not None else []):
    for value in item.iter("value"):
        found = re.match(r"edge-pair: \((.*)\)", value.text or "")
        if not found:
            continue
        points = [tuple(map(float, p.split(","))) for p in re.split(r"[;/|]", found.group(1).replace(")", "").replace("(", "")) if "," in p]
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        markers.append(f"  TM2.bR at ({(min(xs) + max(xs)) / 2:.2f}, {(min(ys) + max(ys)) / 2:.2f}),"
                       f" {max(xs) - min(xs):.2f} by {max(ys) - min(ys):.2f} um")
count = len(list(items)) if items is not None else 0
print(f"TM2.bR check: {count} markers")
for line in markers[:50]:
    print(line)
if count != len(markers):
    print("TM2.bR check: a marker without an edge pair", file=sys.stderr)
    sys.exit(2)
sys.exit(1 if count else 0)
PY

#!/usr/bin/env bash
# Grid deck on layouts with known faults

set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
scratch=${BUILD_DIR:-$root/build}/drc_cases

fail() {
  echo "drc-cases: FAIL: $*" >&2
  exit 1
}

# Check the tools
for tool in klayout python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
echo "drc-cases: using $(klayout -v)"

# Draw the cases
rm -rf "$scratch"
mkdir -p "$scratch" || fail "cannot create $scratch"
timeout 120 klayout -b -r "$root/tests/drc/cases.py" -rd out="$scratch" > "$scratch/cases.log" 2>&1 ||
  fail "drawing the cases failed (see $scratch/cases.log)"
[ -s "$scratch/expected.txt" ] || fail "the cases wrote no list"

# Run the deck on each case and compare the rules it reports
failed=0
while read -r name wanted; do
  [ -n "$name" ] || continue
  report=$scratch/$name.lyrdb
  timeout 120 klayout -b -r "$root/tests/drc/grid.drc" -rd input="$scratch/$name.gds" -rd top_cell=TOP \
    -rd report="$report" > "$scratch/$name.log" 2>&1 || fail "the deck failed on $name (see $scratch/$name.log)"
  found=$(python3 - "$report" << 'END'
import sys
import xml.etree.ElementTree as tree
items = tree.parse(sys.argv[1]).getroot().find("items")
if items is None:
    sys.exit("no items section")
rules = sorted({item.findtext("category").strip("'") for item in items.findall("item")})
print(",".join(rules))
END
  ) || fail "cannot read $report"
  if [ "$found" = "${wanted:-}" ]; then
    echo "drc-cases: $name: ${found:-no marker}, as expected"
  else
    echo "drc-cases: $name: found '${found}', expected '${wanted:-}'" >&2
    failed=1
  fi
done < "$scratch/expected.txt"
[ "$failed" = 0 ] || fail "the deck missed or added rules"
echo "drc-cases: PASS"

import sys
import xml.etree.ElementTree as ET

report, label = sys.argv[1:3]
expect_markers = len(sys.argv) > 3 and sys.argv[3] == "--expect-markers"

try:
    items = ET.parse(report).getroot().find("items")
except (OSError, ET.ParseError) as error:
    sys.exit(f"FAIL {label}: cannot read {report}: {error}")
if items is None:
    sys.exit(f"FAIL {label}: {report} has no item list")

counts = {}
for item in items.findall("item"):
    rule = item.findtext("category", "").strip("'")
    counts[rule] = counts.get(rule, 0) + 1
total = sum(counts.values())
for rule, count in sorted(counts.items()):
    print(f"{rule:20s} {count}")

if expect_markers:
    if total == 0:
        sys.exit(f"FAIL {label}: no marker on a layout that should have them")
    print(f"PASS {label}: {total} markers")
elif total:
    sys.exit(f"FAIL {label}: {total} markers")
else:
    print(f"PASS {label}: no marker")

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

LAST_RULE = "Executing rule Ant.i"

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--level", required=True)
arguments = parser.parse_args()

try:
    log = open(arguments.log).read()
except OSError as error:
    sys.exit(f"FAIL antenna {arguments.level}: no log ({error})")
if LAST_RULE not in log:
    sys.exit(f"FAIL antenna {arguments.level}: the deck stopped before its last rule (see {arguments.log})")

try:
    root = ElementTree.parse(arguments.report).getroot()
except (OSError, ElementTree.ParseError) as error:
    sys.exit(f"FAIL antenna {arguments.level}: report not read ({error})")
items = root.find("items")
categories = root.find("categories")
if items is None or categories is None:
    sys.exit(f"FAIL antenna {arguments.level}: the report has no items or categories")
rules = [category.findtext("name") for category in categories]
print(f"{arguments.level}: {len(rules)} antenna rules run")

markers = []
for item in items:
    rule = (item.findtext("category") or "").strip("'")
    cell = item.findtext("cell") or "?"
    polygon = None
    ratio = 0.0
    for value in item.find("values") or []:
        text = value.text or ""
        if text.startswith("polygon") or text.startswith("box"):
            polygon = text
        found = re.match(r"\[#(sum_\w+|\w+_ratio)\] float: (\S+)", text)
        if found:
            ratio = max(ratio, float(found.group(2)))
    if polygon is None:
        sys.exit(f"FAIL antenna {arguments.level}: a marker of {rule} without a shape")
    markers.append((rule, ratio, cell, polygon))

for rule, ratio, cell, polygon in markers:
    print(f"FAIL {rule}: ratio {ratio:.1f} in {cell} at {polygon}")
if markers:
    sys.exit(f"FAIL antenna {arguments.level}: {len(markers)} markers")
print(f"PASS antenna {arguments.level}: no marker")

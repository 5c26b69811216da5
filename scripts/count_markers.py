#!/usr/bin/env python3
# Marker count of a KLayout report database

import argparse
import collections
import sys
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser()
parser.add_argument("report", help="report database (.lyrdb) written by a KLayout deck")
parser.add_argument("--title", default="Markers", help="name of the check in the verdict line")
arguments = parser.parse_args()

# Read the database, which must hold a category list and an item list
try:
    root = ElementTree.parse(arguments.report).getroot()
except (OSError, ElementTree.ParseError) as error:
    print(f"FAIL {arguments.title}: cannot read {arguments.report}: {error}")
    sys.exit(1)
if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
    print(f"FAIL {arguments.title}: {arguments.report} is not a complete report database")
    sys.exit(1)

# Count the markers of each rule
categories = [element.findtext("name") for element in root.find("categories").iter("category")]
counts = collections.Counter(item.findtext("category", "").strip("'") for item in root.find("items").iter("item"))
print(f"{arguments.title}: {len(categories)} rules in {arguments.report}")
for rule, count in sorted(counts.items()):
    print(f"  {rule}: {count}")
total = sum(counts.values())
if total:
    print(f"FAIL {arguments.title}: {total} markers")
    sys.exit(1)
print(f"{arguments.title}: no markers")

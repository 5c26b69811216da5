#!/usr/bin/env python3
# Marker count of a KLayout report database

import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser()
parser.add_argument("report", help="report database (.lyrdb) written by a KLayout deck")
parser.add_argument("--title", default="Markers", help="name of the check in the verdict line")
parser.add_argument("--recommended", help="pattern of the rules that the deck recommends and does not require; "
                    "their markers are listed as misses and do not fail the check")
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
advised = re.compile(arguments.recommended) if arguments.recommended else None
missed = sum(count for rule, count in counts.items() if advised and advised.search(rule))
total = sum(counts.values()) - missed
if missed:
    print(f"MISS {arguments.title}: {missed} markers of recommended rules")
if total:
    print(f"FAIL {arguments.title}: {total} markers" + (" of required rules" if advised else ""))
    sys.exit(1)
print(f"{arguments.title}: no markers of required rules" if advised else f"{arguments.title}: no markers")

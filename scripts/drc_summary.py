#!/usr/bin/env python3
import argparse
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("folder", help="run folder of the kit's DRC script")
parser.add_argument("--top", required=True)
parser.add_argument("--status", type=int, required=True, help="the kit script's exit status")
parser.add_argument("--log", help="the kit script's own log")
parser.add_argument("--same-rules-as", help="run folder of a run that listed every rule")
arguments = parser.parse_args()


def read_databases(folder, top):
    databases = sorted(folder.glob("*.lyrdb"))
    if not databases:
        fail(f"{top}: no result database in {folder}")
    rules = {}
    markers = Counter()
    for database in databases:
        try:
            root = ElementTree.parse(database).getroot()
        except ElementTree.ParseError as error:
            fail(f"{top}: {database.name} does not parse: {error}")
        top_cell = root.findtext("top-cell")
        if top_cell != top:
            fail(f"{top}: {database.name} was run on cell {top_cell}")
        categories = root.find("categories")
        items = root.find("items")
        if categories is None or items is None:
            fail(f"{top}: {database.name} has no categories or no items section")
        for category in categories.iter("category"):
            rules[category.findtext("name")] = category.findtext("description")
        for item in items.iter("item"):
            markers[item.findtext("category").strip("'")] += 1
    return databases, rules, markers


# RULES AND MARKERS
# The script merges its parts into one database only when it ran more than one, so every
# database in the folder is read.
folder = Path(arguments.folder)
databases, rules, markers = read_databases(folder, arguments.top)

if not rules:
    fail(f"{arguments.top}: the result databases name no rule")

print(f"{arguments.top}: {len(rules)} rules in {len(databases)} result databases, "
      f"{sum(markers.values())} markers")
for rule, count in sorted(markers.items()):
    print(f"FAIL {arguments.top}: rule {rule}, {count} markers ({rules.get(rule, 'not listed')})")

# A part that runs beside others and crashes is only logged by the kit's script, which then
# merges the other parts and can end with status 0.
if arguments.log:
    log_lines = Path(arguments.log).read_text(errors="replace").splitlines()
    crashed = [line for line in log_lines if "generated an exception" in line]
    if crashed:
        fail(f"{arguments.top}: a part of the run crashed: {crashed[0].strip()}")

if arguments.same_rules_as:
    reference = Path(arguments.same_rules_as)
    _, reference_rules, _ = read_databases(reference, reference.name)
    missing = sorted(set(reference_rules) - set(rules))
    if missing:
        fail(f"{arguments.top}: {len(missing)} rules of {reference} were not run, "
             f"for example {', '.join(missing[:5])}")

# A part that crashed or was stopped leaves the earlier parts' databases without a marker.
if arguments.status != 0 and not markers:
    fail(f"{arguments.top}: the kit's script ended with status {arguments.status} and no marker")
sys.exit(1 if markers else 0)

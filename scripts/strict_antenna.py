#!/usr/bin/env python3
# Strict antenna report check

import argparse
import sys
import xml.etree.ElementTree as ElementTree

NAME = "strict_antenna"
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
CATEGORIES = (["Ant.a", "Ant.c"]
              + [f"Ant.{rule}_{metal}" for metal in METALS for rule in "be"]
              + [f"Ant.{rule}_{via}" for via in VIAS for rule in "df"]
              + ["Ant.g", "Ant.h", "Ant.i"])
MARKERS_SHOWN = 10
# Property that holds the cumulative ratio of each metal's Ant.b and Ant.e
# markers in the kit's deck
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


def fail(message):
    print(f"FAIL {NAME}: {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Count the markers in the strict antenna deck's report")
    parser.add_argument("report", help="KLayout report database (.lyrdb)")
    args = parser.parse_args()

    # Read the report
    print(f"{NAME}: reading {args.report}", flush=True)
    try:
        root = ElementTree.parse(args.report).getroot()
    except FileNotFoundError:
        fail(f"no file {args.report}")
    except OSError as error:
        fail(f"cannot read {args.report}: {error.strerror}")
    except ElementTree.ParseError as error:
        fail(f"{args.report} does not parse: {error}")
    if root.tag != "report-database":
        fail(f"{args.report} is not a report database (root element {root.tag})")
    print(f"{NAME}: top cell {root.findtext('top-cell', '').strip() or 'not named'}", flush=True)

    # Check that the deck wrote every category
    names = [category.findtext("name", "").strip() for category in root.iterfind("categories/category")]
    missing = [name for name in CATEGORIES if name not in names]
    if missing:
        fail(f"{args.report} has no category {', '.join(missing)}")

    # Count the markers by category
    counts = dict.fromkeys(names, 0)
    markers = []
    for item in root.iterfind("items/item"):
        category = item.findtext("category", "").strip().strip("'")
        counts[category] = counts.get(category, 0) + 1
        values = [value.text.strip() for value in item.iterfind("values/value") if value.text]
        shape = values[0] if values else ""
        # Give the cumulative ratio where the marker carries it
        ratio = ""
        rule, _, layer = category.partition("_")
        if rule in ("Ant.b", "Ant.e") and layer in CUMULATIVE:
            prefix = f"[#{CUMULATIVE[layer]}] float: "
            found = [value[len(prefix):] for value in values if value.startswith(prefix)]
            if found:
                ratio = f" ratio {float(found[0]):.2f}"
        markers.append(f"{category}{ratio} {shape}")
    for name, count in counts.items():
        print(f"{NAME}: {name:<16} {count}", flush=True)
    total = sum(counts.values())
    print(f"{NAME}: total {total}", flush=True)

    if total:
        for marker in markers[:MARKERS_SHOWN]:
            print(f"{NAME}: marker {marker}", flush=True)
        flagged = ", ".join(f"{name} {count}" for name, count in counts.items() if count)
        fail(f"{total} marker{'s' if total > 1 else ''} in {args.report} ({flagged})")
    print(f"PASS {NAME}: 0 markers in {len(names)} categories", flush=True)


if __name__ == "__main__":
    main()

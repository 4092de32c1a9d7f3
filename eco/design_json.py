#!/usr/bin/env python3
# Design description of an ECO revision

import json
import os
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: design_json.py DESIGN_JSON SOURCE_COPY")
    design_path, copy = sys.argv[1:]
    with open(design_path) as handle:
        design = json.load(handle)
    folders = sorted(name for name in os.listdir(copy) if os.path.isdir(os.path.join(copy, name)))

    # Point each path that lies in a copied folder at the revision's copy
    def moved(path):
        top = path.split("/", 1)[0]
        if top not in folders:
            return path
        target = os.path.join(copy, path)
        if not os.path.exists(target):
            sys.exit(f"design_json: {target} does not exist in the copy")
        return target

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design.get("inc", [])]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench.get(key, [])]
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = moved(design[key])
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Design description of the six-bank derivative

import json
import sys

BASE_WRAPPER = "rtl/sram_2p_256x32.sv"
WRAPPER = "rtl/sram_2p_512x32.sv"
BASE_MACRO = "RM_IHPSG13_2P_256x32_c2_bm_bist"
MACRO = "RM_IHPSG13_2P_512x32_c2_bm_bist"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: design_json.py DESIGN_JSON")
    with open(sys.argv[1]) as handle:
        design = json.load(handle)

    # Swap the SRAM wrapper and its macro, which the base names exactly once
    if design["files"].count(BASE_WRAPPER) != 1:
        sys.exit(f"design_json: {sys.argv[1]} does not list {BASE_WRAPPER} once")
    if design.get("macros") != [BASE_MACRO]:
        sys.exit(f"design_json: {sys.argv[1]} does not name {BASE_MACRO} as its one macro")
    design["files"] = [WRAPPER if path == BASE_WRAPPER else path for path in design["files"]]
    design["macros"] = [MACRO]

    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()

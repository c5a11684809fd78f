#!/usr/bin/env python3
"""Spare kinds' Liberty, for mapping new logic onto spare gates only."""

import argparse
import gzip
import pathlib
import re
import sys

GROUPS = ["INVBUF_LVT_SS_nldm_220122", "SIMPLE_LVT_SS_nldm_211120", "AO_LVT_SS_nldm_211120",
          "OA_LVT_SS_nldm_211120"]


def cell_groups(text):
    """Split a library into its header and its cell groups, by brace depth."""
    cells = {}
    header_end = None
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text, re.M):
        if header_end is None:
            header_end = match.start()
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    cells[match.group(1)] = text[match.start():index + 1]
                    break
        else:
            raise ValueError(f"cell {match.group(1)} has no closing brace")
    return text[:header_end], cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="the kit's NLDM folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("masters", nargs="+")
    args = parser.parse_args()

    header = None
    found = {}
    for group in GROUPS:
        path = pathlib.Path(args.kit) / f"asap7sc7p5t_{group}.lib.gz"
        print(f"spare_liberty: reading {path.name}")
        with gzip.open(path, "rt") as file:
            library_header, cells = cell_groups(file.read())
        if header is None:
            header = library_header
        for master in args.masters:
            if master in cells:
                found[master] = cells[master]

    missing = [master for master in args.masters if master not in found]
    if missing:
        sys.exit(f"spare_liberty: no cell {' '.join(missing)} in the kit's SS Liberty")

    # The templates of the four groups are the same, so the first header serves them all
    header = re.sub(r"library\s*\(\s*\"?[A-Za-z0-9_]+\"?\s*\)", "library (spare_kinds)", header, count=1)
    with open(args.out, "w") as file:
        file.write(header)
        for master in args.masters:
            file.write(found[master] + "\n")
        file.write("}\n")
    print(f"spare_liberty: {len(found)} cells in {args.out}")


if __name__ == "__main__":
    main()

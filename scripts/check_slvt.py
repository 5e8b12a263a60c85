#!/usr/bin/env python3
"""SLVT share check"""
import re
import sys

LIMIT_PCT = 28.0
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)")


def count_cells(path):
    # read the COMPONENTS section of a DEF, or instances of a netlist
    text = open(path).read()
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        if section is None:
            raise SystemExit(f"check_slvt: no COMPONENTS section in {path}")
        masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)
    else:
        masters = re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M)
    cells = [m for m in masters if "_ASAP7_75t_" in m and not PHYSICAL_ONLY.match(m)]
    if not cells:
        raise SystemExit(f"check_slvt: no standard cells found in {path}")
    slvt = sum(1 for m in cells if m.endswith("_SL"))
    return len(cells), slvt


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: check_slvt.py DESIGN.def|NETLIST.v")
    total, slvt = count_cells(sys.argv[1])
    share = 100.0 * slvt / total
    print(f"check_slvt: {slvt} SLVT of {total} cells, {share:.1f}% (limit {LIMIT_PCT}%)")
    if share > LIMIT_PCT:
        print("check_slvt: FAIL")
        return 1
    print("check_slvt: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Bad input for the ECO check: a copy of a DEF with one instance's master swapped to a given cell"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="swap the master of the first instance of one cell for another")
    parser.add_argument("--cell", required=True, help="the cell without its threshold suffix, e.g. BUFx2")
    parser.add_argument("--to", required=True, help="the master to put in, e.g. BUFx2_ASAP7_75t_SL")
    parser.add_argument("source", help="the DEF to copy")
    parser.add_argument("target", help="the DEF to write")
    args = parser.parse_args()

    with open(args.source) as file:
        text = file.read()
    section = re.search(r"^COMPONENTS \d+ ;.*?^END COMPONENTS", text, re.S | re.M)
    if section is None:
        raise SystemExit(f"swap_master: no COMPONENTS section in {args.source}")
    pattern = re.compile(r"^(\s*-\s+\S+\s+)(" + re.escape(args.cell) + r"_ASAP7_75t_(?:L|R|SL))\b", re.M)
    match = next((m for m in pattern.finditer(text, section.start(), section.end()) if m[2] != args.to), None)
    if match is None:
        raise SystemExit(f"swap_master: no instance of {args.cell} other than {args.to} in {args.source}")
    with open(args.target, "w") as file:
        file.write(text[:match.start(2)] + args.to + text[match.end(2):])
    print(f"swap_master: {match[1].split()[-1]} {match[2]} -> {args.to}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

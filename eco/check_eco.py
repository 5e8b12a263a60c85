#!/usr/bin/env python3
"""Kit update ECO check"""

import argparse
import re
import sys

PHYSICAL_TYPES = ("FILLER", "TAPCELL", "DECAP")
THRESHOLD_SUFFIX = re.compile(r"_(L|R|SL)$")


def components(path):
    """{instance: (master, place)} of the COMPONENTS section of a DEF."""
    with open(path) as file:
        text = file.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        raise SystemExit(f"check_eco: no COMPONENTS section in {path}")
    found = {}
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if match:
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match[3])
            found[match[1]] = (match[2], place.groups() if place else None)
    return found


def is_logic(master):
    return "_ASAP7_75t_" in master and not master.startswith(PHYSICAL_TYPES) and "PHY_EDGE" not in master


def main():
    parser = argparse.ArgumentParser(description="no banned cell, macros in place, and the changed share")
    parser.add_argument("--banned", required=True, help="list of banned cells, one a line")
    parser.add_argument("--frozen", required=True, help="the frozen layout's DEF")
    parser.add_argument("design", help="the DEF to check")
    args = parser.parse_args()

    with open(args.banned) as file:
        banned = {line.strip() for line in file if line.strip()}
    if not banned:
        raise SystemExit("check_eco: the banned list is empty")
    print(f"check_eco: {len(banned)} banned cells, checking {args.design}")
    frozen, design = components(args.frozen), components(args.design)
    failed = False

    # Count the banned instances
    hits = sorted(name for name, (master, _) in design.items() if master in banned)
    print(f"check_eco: {len(hits)} banned instances")
    for name in hits[:10]:
        print(f"check_eco:   {name} {design[name][0]}")
    failed |= bool(hits)

    # Compare the macros with the frozen layout
    macros = {name: value for name, value in frozen.items() if "_ASAP7_75t_" not in value[0]}
    if not macros:
        raise SystemExit(f"check_eco: {args.frozen} holds no macro")
    moved = sorted(name for name, value in macros.items() if design.get(name) != value)
    print(f"check_eco: {len(macros) - len(moved)} of {len(macros)} macros where the frozen layout has them")
    for name in moved:
        print(f"check_eco:   {name} was {macros[name]}, is {design.get(name)}")
    failed |= bool(moved)

    # Count the changed cells
    old = {name: master for name, (master, _) in frozen.items() if is_logic(master)}
    new = {name: master for name, (master, _) in design.items() if is_logic(master)}
    kept = old.keys() & new.keys()
    changes = {
        "added": len(new.keys() - old.keys()),
        "removed": len(old.keys() - new.keys()),
        "resized": sum(THRESHOLD_SUFFIX.sub("", old[name]) != THRESHOLD_SUFFIX.sub("", new[name]) for name in kept),
        "swapped": sum(old[name] != new[name] and THRESHOLD_SUFFIX.sub("", old[name]) == THRESHOLD_SUFFIX.sub("", new[name])
                       for name in kept),
    }
    share = 100.0 * sum(changes.values()) / len(old)
    print(f"check_eco: of {len(old)} frozen cells, " + ", ".join(f"{count} {what}" for what, count in changes.items()))
    print(f"check_eco: changed share {share:.2f}%")

    print("check_eco: FAIL" if failed else "check_eco: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

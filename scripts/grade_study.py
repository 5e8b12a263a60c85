#!/usr/bin/env python3
"""Count the failing setup endpoints of a grade study by unit, with their worst and total slack.

Reads failing.tsv and read_failing.tsv from scripts/grade_study.tcl (slack in ps, startpoint, endpoint)
and writes a table in reStructuredText. Each endpoint falls in the unit of its register's hierarchy, indices aside;
a register file's input is the register-file write class; a path from a register file's read clock
also counts in the register-file read class. An endpoint that matches no unit stops the script.
"""
import argparse
import re
import sys

# Units in the order of the table: name, endpoint pattern
UNITS = [
    ("register-file write", r"\.bank\.macro/"),
    ("NCO and mixer", r"^(nco|mixer)\."),
    ("window sums", r"^lane\.phase_lane\.sum"),
    ("lanes", r"^lane\.phase_lane\."),
    ("minimum trees", r"^search\."),
    ("unwrap and loop filter", r"^(unwrap|loop_filter)\."),
    ("derotation", r"^(derotate|symbol_delay)\."),
    ("input and Hilbert filter", r"^(input_stage|hilbert)\."),
    ("registers and crossing", r"^(registers|crossing|core_reset_sync)\."),
    ("output ports", r"^(out_|hrdata|hreadyout|hresp|scan_out)"),
]
READ = "register-file read"


def read_paths(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.rstrip("\n").split("\t")
            if len(parts) != 3:
                sys.exit(f"grade_study: {path}:{number} is not slack, startpoint, endpoint")
            try:
                slack = float(parts[0])
            except ValueError:
                sys.exit(f"grade_study: {path}:{number} has no slack")
            if slack > 0:
                sys.exit(f"grade_study: {path}:{number} holds a passing path ({slack} ps)")
            rows.append((slack, parts[1], parts[2]))
    return rows


def unit_of(endpoint):
    name = re.sub(r"\[\d+\]", "", endpoint.replace("\\", ""))
    for unit, pattern in UNITS:
        if re.search(pattern, name):
            return unit
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the study's output folder")
    parser.add_argument("--title", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    failing = read_paths(f"{args.folder}/failing.tsv")
    reads = read_paths(f"{args.folder}/read_failing.tsv")
    table = {unit: [] for unit, _ in UNITS}
    table[READ] = [slack for slack, _, _ in reads]
    unmatched = []
    for slack, _, endpoint in failing:
        unit = unit_of(endpoint)
        if unit is None:
            unmatched.append(endpoint)
        else:
            table[unit].append(slack)
    if unmatched:
        sys.exit(f"grade_study: {len(unmatched)} endpoints in no unit, such as {unmatched[0]}")

    lines = [args.title, "", ".. Written by scripts/grade_study.py from the study's failing.tsv and read_failing.tsv.", ""]
    lines += ["=" * 26 + " " + "=" * 9 + " " + "=" * 9 + " " + "=" * 11,
              f"{'Unit':26} {'Failing':>9} {'WNS ps':>9} {'TNS ps':>11}",
              "=" * 26 + " " + "=" * 9 + " " + "=" * 9 + " " + "=" * 11]
    for unit in [name for name, _ in UNITS] + [READ]:
        slacks = table[unit]
        worst = f"{min(slacks):.1f}" if slacks else "-"
        lines.append(f"{unit:26} {len(slacks):>9} {worst:>9} {sum(slacks):>11.1f}")
    total = [slack for slack, _, _ in failing]
    lines.append(f"{'all endpoints':26} {len(total):>9} {(min(total) if total else 0):>9.1f} {sum(total):>11.1f}")
    lines.append("=" * 26 + " " + "=" * 9 + " " + "=" * 9 + " " + "=" * 11)
    lines += ["", "The register-file read row counts paths that start at a read clock; their endpoints also count "
              "in their own unit's row, so the rows above all endpoints add up without it."]
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()

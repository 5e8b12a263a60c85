#!/usr/bin/env python3
"""Count one equivalence step's compare points from the checker's report, and pass it only if all are proven.

A step passes only when the checker exited 0 with the verdict EQUIVALENT, every compare point of both
designs was compared, none was left open, broken or skipped, and no difference was found. A missing
report or exit code, an unparsed report, exit 2 (no answer) or any other exit fails the step. With
--expect-difference the step must instead end with exit 1 and at least one difference (a bad input),
and with --expect-suspect the checker's diagnosis must name the damaged cell.
The result is one line, also appended to --table when given.
"""

import argparse
import json
import os
import sys


def fail(message):
    print(f"equiv: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", help="the step's folder, holding report.json and exit_code")
    parser.add_argument("--step", required=True, help="the step's name in the line and the table")
    parser.add_argument("--table", help="file to which the step's line is appended")
    parser.add_argument("--expect-difference", action="store_true")
    parser.add_argument("--expect-suspect", help="with --expect-difference: the cell that the checker must suspect")
    args = parser.parse_args()

    code_file = os.path.join(args.folder, "exit_code")
    report_file = os.path.join(args.folder, "report.json")
    if not os.path.exists(code_file):
        fail(f"{args.step}: the checker left no exit code")
    code = int(open(code_file).read().strip())
    if not os.path.exists(report_file):
        fail(f"{args.step}: the checker exited {code} and wrote no report")
    try:
        report = json.load(open(report_file))
        verdict = report["verdict"]
        comparison = report["comparison"]
        designs = {design["role"]: design["compare_points"] for design in report["designs"]}
        points = comparison["compare_points_comparable"]
        compared = comparison["compare_points_compared"]
        differences = comparison["differences_found"]
        truncated = comparison["differences_truncated"]
        wall = report["resources"]["wall_s"]
        why = report["why"]
    except (KeyError, TypeError, ValueError) as error:
        fail(f"{args.step}: the report could not be read ({error!r})")
    undecided_kinds = ("open", "agreed_open", "broken", "one_sided")
    undecided = sum(points_of[kind] for points_of in designs.values() for kind in undecided_kinds)
    skipped = sum(sum(points_of["skipped"].values()) for points_of in designs.values())

    verdict_word = verdict.replace("-", "_")
    if verdict_word == "EQUIVALENT" and code == 0:
        counts = f"{compared} proven, 0 failed, {undecided} undecided, {skipped} skipped"
        failed = 0
    elif verdict_word == "NOT_EQUIVALENT" and code == 1:
        failed = differences
        counts = (f"{failed}{' or more' if truncated else ''} failed, the others not counted "
                  f"(the checker stops at a difference), {skipped} skipped")
    else:
        failed = 0
        undecided = points
        counts = f"0 proven, 0 failed, {points} undecided (no answer), {skipped} skipped"
    line = f"{args.step}: {points} compare points, {counts}; verdict {verdict}, exit {code}, {wall:.1f} s"
    print(f"equiv: {line}")
    if args.table:
        with open(args.table, "a") as table:
            table.write(line + "\n")

    if args.expect_difference:
        if code != 1 or verdict_word != "NOT_EQUIVALENT" or failed < 1:
            fail(f"{args.step}: the bad input was not refused with a difference")
        if args.expect_suspect and f"suspect cell {args.expect_suspect} " not in why:
            fail(f"{args.step}: the checker did not suspect {args.expect_suspect}: {why}")
        print(f"equiv: {args.step}: the bad input was refused: {why}")
        return
    if code != 0 or verdict_word != "EQUIVALENT":
        fail(f"{args.step}: verdict {verdict}, exit {code}")
    if undecided or skipped or compared != points or differences:
        fail(f"{args.step}: not every compare point was proven")
    print(f"equiv: PASS {args.step}")


if __name__ == "__main__":
    main()

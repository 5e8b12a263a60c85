#!/usr/bin/env python3
"""Timing by path class, frozen and ECO layouts"""
import argparse
import csv
import pathlib
import sys

SESSIONS = (("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF"))
CLASSES = ("input", "clk", "bank_read", "macro_input", "output", "hclk", "clk_to_hclk", "hclk_to_clk", "reset")

# Rows by class for the closing checks, and the worst of the classes for the rest
BY_CLASS = (("setup", "func", "SS"), ("hold", "func", "SS"), ("hold", "func", "FF"))
WORST_ONLY = (("setup", "func", "FF"), ("setup", "shift", "SS"), ("hold", "shift", "SS"),
              ("setup", "shift", "FF"), ("hold", "shift", "FF"))
HOLD_BUFFER_CLASSES = (("macro", "register file inputs"), ("port", "port registers and ports"),
                       ("other", "other registers"))


def read_rows(folder):
    """{(check, mode, corner, class): row} of one layout's session results."""
    rows = {}
    for mode, corner in SESSIONS:
        path = folder / f"{mode}_{corner}.tsv"
        if not path.exists():
            raise SystemExit(f"timing_table: {path} is missing")
        with open(path, newline="") as file:
            for row in csv.DictReader(file, delimiter="\t"):
                if row["mode"] != mode or row["corner"] != corner:
                    raise SystemExit(f"timing_table: {path} holds a row of {row['mode']} at {row['corner']}")
                rows[(row["check"], mode, corner, row["class"])] = row
        for check in ("setup", "hold"):
            for name in CLASSES + ("worst",):
                if (check, mode, corner, name) not in rows:
                    raise SystemExit(f"timing_table: {path} has no {check} row for {name}")
    print(f"timing_table: read {len(rows)} rows from {folder}", file=sys.stderr)
    return rows


def slack(row):
    """Slack in ps, or None for a class that the constraints cut."""
    if row["slack_ps"] == "-":
        if not row["status"].startswith("none,"):
            raise SystemExit(f"timing_table: {row['class']} has no slack and the status {row['status']}")
        return None
    return float(row["slack_ps"])


def worst_class(rows, key):
    """The class that sets the worst slack of a check."""
    check, mode, corner, _ = key
    found = [(slack(rows[(check, mode, corner, name)]), name) for name in CLASSES]
    return min((value, name) for value, name in found if value is not None)[1]


def cell(value):
    return "cut" if value is None else f"{value:.1f}"


def difference(frozen, eco):
    if frozen is None or eco is None:
        if (frozen is None) != (eco is None):
            raise SystemExit("timing_table: a class is cut in one layout only")
        return "--"
    return f"{eco - frozen:+.1f}"


def read_hold_buffers(folder):
    path = folder / "hold_buffer_classes.tsv"
    if not path.exists():
        raise SystemExit(f"timing_table: {path} is missing")
    with open(path, newline="") as file:
        counts = {row["class"]: row for row in csv.DictReader(file, delimiter="\t")}
    for name, _ in HOLD_BUFFER_CLASSES:
        if name not in counts:
            raise SystemExit(f"timing_table: {path} has no row for {name}")
    return counts


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="set the path class results of the two layouts side by side")
    parser.add_argument("--frozen", type=pathlib.Path, required=True)
    parser.add_argument("--eco", type=pathlib.Path, required=True)
    parser.add_argument("-o", "--output", type=pathlib.Path)
    args = parser.parse_args()

    frozen, eco = read_rows(args.frozen), read_rows(args.eco)

    # Slack by class
    labels = {row["class"]: row["label"] for row in frozen.values()}
    rows = []
    for check, mode, corner in BY_CLASS:
        for name in CLASSES:
            key = (check, mode, corner, name)
            before, after = slack(frozen[key]), slack(eco[key])
            rows.append([check, mode, corner, labels[name], cell(before), cell(after), difference(before, after)])
    for check, mode, corner in WORST_ONLY:
        key = (check, mode, corner, "worst")
        before, after = slack(frozen[key]), slack(eco[key])
        worst_before, worst_after = worst_class(frozen, key), worst_class(eco, key)
        label = f"worst of the classes ({labels[worst_before]}"
        label += ")" if worst_before == worst_after else f", ECO: {labels[worst_after]})"
        rows.append([check, mode, corner, label, cell(before), cell(after), difference(before, after)])
    text = list_table("Worst slack by path class (ps)",
                      ["Check", "Mode", "Corner", "Class", "Frozen", "ECO", "ECO - frozen"], rows)

    # Hold buffers by the endpoints that they serve
    frozen_buffers, eco_buffers = read_hold_buffers(args.frozen), read_hold_buffers(args.eco)
    rows = []
    for name, label in HOLD_BUFFER_CLASSES:
        before, after = int(frozen_buffers[name]["buffers"]), int(eco_buffers[name]["buffers"])
        rows.append([label, str(before), str(after), f"{after - before:+d}"])
    total_before = sum(int(frozen_buffers[name]["buffers"]) for name, _ in HOLD_BUFFER_CLASSES)
    total_after = sum(int(eco_buffers[name]["buffers"]) for name, _ in HOLD_BUFFER_CLASSES)
    rows.append(["all", str(total_before), str(total_after), f"{total_after - total_before:+d}"])
    text += "\n" + list_table("Hold buffers by the endpoints that they serve",
                              ["Endpoints", "Frozen", "ECO", "ECO - frozen"], rows)

    if args.output:
        args.output.write_text(text)
        print(f"timing_table: wrote {args.output}", file=sys.stderr)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

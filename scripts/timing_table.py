#!/usr/bin/env python3
"""Timing by path class, frozen and ECO layouts"""
import argparse
import csv
import functools
import hashlib
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_slvt import count_cells

SESSIONS = (("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF"))
CLASSES = ("input", "clk", "bank_read", "macro_input", "output", "hclk", "clk_to_hclk", "hclk_to_clk", "reset")

# Rows by class for the closing checks, and the worst of the classes for the rest
BY_CLASS = (("setup", "func", "SS"), ("hold", "func", "SS"), ("hold", "func", "FF"))
WORST_ONLY = (("setup", "func", "FF"), ("setup", "shift", "SS"), ("hold", "shift", "SS"),
              ("setup", "shift", "FF"), ("hold", "shift", "FF"))
HOLD_BUFFER_CLASSES = (("macro", "register file inputs"), ("scan", "scan inputs only"),
                       ("port", "port registers and ports"), ("other", "other registers"))

# Figures of the ECO report, by the label that starts its line
ECO_REPORT = (("banned_before", "banned instances before", int), ("banned_after", "banned instances after", int),
              ("changed_share_pct", "changed share", float))


@functools.lru_cache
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
        counts = {row["class"]: int(row["buffers"]) for row in csv.DictReader(file, delimiter="\t")}
    for name, _ in HOLD_BUFFER_CLASSES:
        if name not in counts:
            raise SystemExit(f"timing_table: {path} has no row for {name}, so it predates the scan input split")
    if set(counts) != {name for name, _ in HOLD_BUFFER_CLASSES}:
        raise SystemExit(f"timing_table: {path} has rows for {sorted(counts)}")
    return counts


def read_cells(folder):
    path = folder / "cells.tsv"
    if not path.exists():
        raise SystemExit(f"timing_table: {path} is missing")
    with open(path, newline="") as file:
        figures = {row["figure"]: row["value"] for row in csv.DictReader(file, delimiter="\t")}
    for name in ("cells", "slvt"):
        if name not in figures:
            raise SystemExit(f"timing_table: {path} has no {name}")
    return figures


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    return "\n".join(lines) + "\n"


def record_cells(netlist, output):
    """Count the cells of the DEF beside a netlist, with the ECO report beside it where there is one."""
    def_file = netlist.with_suffix(".def")
    if not def_file.exists():
        raise SystemExit(f"timing_table: no {def_file} beside {netlist}")
    cells, slvt = count_cells(str(def_file))
    digest = hashlib.sha256(def_file.read_bytes()).hexdigest()
    figures = [("def", str(def_file)), ("def_sha256", digest), ("cells", cells), ("slvt", slvt)]
    print(f"timing_table: {def_file} holds {slvt} SLVT of {cells} cells", file=sys.stderr)

    eco_report = netlist.with_suffix(".eco.rpt")
    if eco_report.exists():
        text = eco_report.read_text()
        for name, label, kind in ECO_REPORT:
            found = re.search(rf"^{label}\s+([0-9.]+)", text, re.M)
            if found is None:
                raise SystemExit(f"timing_table: {eco_report} has no line '{label}'")
            figures.append((name, kind(found.group(1))))
        # Stop on a report of another ECO run than the DEF
        now = re.search(r"^cells now\s+(\d+)", text, re.M)
        if now is None or int(now.group(1)) != cells:
            raise SystemExit(f"timing_table: {eco_report} counts {now.group(1) if now else 'no'} cells now, "
                             f"but {def_file} holds {cells}")
        print(f"timing_table: read the ECO figures from {eco_report}", file=sys.stderr)
    else:
        print(f"timing_table: no ECO report at {eco_report}, so no ECO figures for this layout", file=sys.stderr)

    output.parent.mkdir(parents=True, exist_ok=True)
    with open(output, "w") as file:
        file.write("figure\tvalue\n")
        for name, value in figures:
            file.write(f"{name}\t{value}\n")
    print(f"timing_table: wrote {output}", file=sys.stderr)


def slack_tables(frozen, eco, names=("Frozen", "ECO")):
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
        label += ")" if worst_before == worst_after else f", {names[1]}: {labels[worst_after]})"
        rows.append([check, mode, corner, label, cell(before), cell(after), difference(before, after)])
    return list_table("Worst slack by path class (ps)",
                      ["Check", "Mode", "Corner", "Class", names[0], names[1], f"{names[1]} - {names[0]}"], rows)


def release_figures(folder):
    """[(label, text)] of the release targets of one layout."""
    rows = read_rows(folder)
    buffers = read_hold_buffers(folder)
    cells = read_cells(folder)
    figures = []
    for name, label in HOLD_BUFFER_CLASSES:
        figures.append((f"hold buffers, {label}", f"{buffers[name]:,}"))
    figures.append(("hold buffers, all", f"{sum(buffers.values()):,}"))
    figures.append(("setup WNS at SS (ps)", cell(slack(rows[("setup", "func", "SS", "worst")]))))
    figures.append(("setup at SS, register file read (ps)", cell(slack(rows[("setup", "func", "SS", "bank_read")]))))
    figures.append(("setup at SS, register file write (ps)",
                    cell(slack(rows[("setup", "func", "SS", "macro_input")]))))
    total, slvt = int(cells["cells"]), int(cells["slvt"])
    figures.append(("SLVT instances", f"{slvt:,}"))
    figures.append(("SLVT share of cells (%)", f"{100.0 * slvt / total:.1f}"))
    figures.append(("cells", f"{total:,}"))
    eco_labels = {"banned_before": "banned instances before the ECO", "banned_after": "banned instances after the ECO",
                  "changed_share_pct": "ECO changed share (%)"}
    for name, _, kind in ECO_REPORT:
        value = cells.get(name)
        if value is not None:
            value = f"{kind(value):,}" if kind is int else f"{kind(value):.2f}"
        figures.append((eco_labels[name], value))
    return figures


def release_table(columns):
    """Set the release figures of several layout folders side by side."""
    heads, figures = zip(*((head, release_figures(folder)) for head, folder in columns))
    rows = []
    for index, (label, _) in enumerate(figures[0]):
        values = [column[index][1] for column in figures]
        if all(value is None for value in values):
            continue
        rows.append([label] + ["--" if value is None else value for value in values])
    return list_table("Release figures", ["Figure"] + list(heads), rows)


def main():
    parser = argparse.ArgumentParser(description="set the path class results of the two layouts side by side")
    parser.add_argument("--frozen", type=pathlib.Path, help="session results of the frozen layout")
    parser.add_argument("--eco", type=pathlib.Path, help="session results of the ECO layout")
    parser.add_argument("--baseline", type=pathlib.Path,
                        help="an earlier run's results folder, with full/ and eco/, shown beside this run")
    parser.add_argument("--baseline-name", default="baseline")
    parser.add_argument("--name", default="this run")
    parser.add_argument("--names", nargs=2, default=["Frozen", "ECO"], metavar=("FIRST", "SECOND"),
                        help="headings of the --frozen and --eco columns")
    parser.add_argument("--cells", type=pathlib.Path, metavar="NETLIST",
                        help="only count the cells of the DEF beside NETLIST into the file given by -o")
    parser.add_argument("-o", "--output", type=pathlib.Path)
    args = parser.parse_args()

    if args.cells:
        if not args.output:
            parser.error("--cells needs -o")
        record_cells(args.cells, args.output)
        return 0
    if not args.frozen or not args.eco:
        parser.error("--frozen and --eco are required")

    # Slack by class
    text = slack_tables(read_rows(args.frozen), read_rows(args.eco), args.names)

    # Release figures, beside the baseline's where one is given
    if args.baseline:
        columns = [(f"Frozen, {args.baseline_name}", args.baseline / "full"), (f"Frozen, {args.name}", args.frozen),
                   (f"ECO, {args.baseline_name}", args.baseline / "eco"), (f"ECO, {args.name}", args.eco)]
    else:
        columns = [(args.names[0], args.frozen), (args.names[1], args.eco)]
    text += "\n" + release_table(columns)

    if args.output:
        args.output.write_text(text)
        print(f"timing_table: wrote {args.output}", file=sys.stderr)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

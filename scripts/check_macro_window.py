#!/usr/bin/env python3
"""Register file clock window check"""
import argparse
import hashlib
import os
import subprocess
import sys
import time
from pathlib import Path

TAG = "check_macro_window"
CORNERS = ("SS", "FF")
SESSION_SCRIPT = Path(__file__).resolve().parent / "macro_window.tcl"
FIELDS = {"layout": 4, "signoff": 4, "clock": 5, "input": 14, "tied": 4, "read": 4, "end": 3}
# The window takes the register file's hold as 55 ps, its Liberty's 50 ps with the typical-only derate, while the
# timer applies 50 ps, so each margin as timed must keep this much more.
HOLD_DERATE_PS = 5.0


class Unjudged(Exception):
    pass


def say(message):
    print(f"{TAG}: {message}", flush=True)


def run_sessions(args, out):
    # start one timing session per corner, side by side
    environment = dict(os.environ)
    environment.pop("ECO_KIT_DIR", None)
    if args.eco_kit:
        environment["ECO_KIT_DIR"] = args.eco_kit
    sessions = {}
    for corner in CORNERS:
        log = out / f"{corner}.log"
        (out / f"{corner}.tsv").unlink(missing_ok=True)
        environment.update(WINDOW_NETLIST=args.netlist, WINDOW_SIGNOFF_DIR=args.signoff_dir or "",
                           WINDOW_HANDOFF_DIR=args.handoff_dir or "", WINDOW_CORNER=corner, WINDOW_OUT=str(out))
        command = ["openroad", "-threads", str(args.threads), "-no_splash", "-exit", str(SESSION_SCRIPT)]
        try:
            with open(log, "w") as stream:
                process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, env=dict(environment))
        except OSError as error:
            raise Unjudged(f"cannot start the {corner} session: {error}")
        sessions[corner] = (process, log)
        say(f"{corner} session started, log in {log}")

    # wait for both, and stop a session that runs past the time limit
    start = time.monotonic()
    deadline = start + args.timeout
    problems = []
    for corner, (process, log) in sessions.items():
        try:
            status = process.wait(timeout=max(1.0, deadline - time.monotonic()))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            problems.append(f"the {corner} session ran past {args.timeout} s")
            continue
        if status != 0:
            lines = [line.strip() for line in open(log, errors="replace")]
            reasons = [line for line in lines if "FAIL" in line or line.startswith("Error") or "Signal" in line]
            problems.append(f"the {corner} session exited with {status}: " + ("; ".join(reasons[:5]) or lines[-1]))
            continue
        say(f"{corner} session finished after {time.monotonic() - start:.0f} s")
    if problems:
        raise Unjudged("; ".join(problems))


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unjudged(f"{where}: '{text}' is not a number")


def whole(text, where):
    if not text.isdigit():
        raise Unjudged(f"{where}: '{text}' is not a count")
    return int(text)


def check_handoff(args):
    # hold the set's netlist and parasitics to the sums in its manifest
    folder = Path(args.handoff_dir)
    manifest = folder / "MANIFEST"
    if not manifest.exists():
        raise Unjudged(f"{folder} has no MANIFEST")
    sums = {}
    for line in manifest.read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and len(fields[2]) == 64:
            sums[fields[0]] = fields[2]
    netlist = Path(args.netlist)
    if netlist.parent.resolve() != folder.resolve():
        raise Unjudged(f"{netlist} is not in the hand-off set {folder}")
    for path in [netlist] + [folder / f"{netlist.stem}_{corner}.spef" for corner in CORNERS]:
        if path.name not in sums:
            raise Unjudged(f"{manifest} does not list {path.name}")
        if not path.exists():
            raise Unjudged(f"{path} is missing")
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        if digest.hexdigest() != sums[path.name]:
            raise Unjudged(f"{path} differs from its sum in {manifest}")
    say(f"the netlist and the SS and FF parasitics match {manifest}")


def read_session(path, corner, netlist, compared):
    # parse every row of one corner's session, and refuse anything unexpected
    if not path.exists():
        raise Unjudged(f"no session rows at {path}")
    data = {"clocks": {}, "inputs": {}, "tied": {}, "read": {}, "signoff": {}}
    lines = path.read_text().splitlines()
    if not lines:
        raise Unjudged(f"{path} is empty")
    end = None
    for index, line in enumerate(lines, 1):
        where = f"{path}:{index}"
        fields = line.split("\t")
        kind = fields[0]
        if kind not in FIELDS or len(fields) != FIELDS[kind]:
            raise Unjudged(f"{where}: cannot read '{line[:80]}'")
        if end is not None:
            raise Unjudged(f"{where}: rows after the end row")
        if index == 1 and kind != "layout":
            raise Unjudged(f"{where}: the first row names no layout")
        if kind == "layout":
            if index != 1 or fields[2] != corner or fields[3] != netlist:
                raise Unjudged(f"{where}: rows of {fields[3]} at {fields[2]}, expected {netlist} at {corner}")
        elif kind == "signoff":
            data["signoff"][fields[1]] = (number(fields[2], where), number(fields[3], where))
        elif kind == "clock":
            data["clocks"].setdefault(fields[1], {})[fields[2]] = (number(fields[3], where), number(fields[4], where))
        elif kind == "input":
            macro, pin, clock, writer, writers = fields[1:6]
            buffers = [] if fields[9] == "-" else fields[9].split(",")
            if whole(fields[8], where) != len(buffers):
                raise Unjudged(f"{where}: {fields[8]} hold buffers counted but {len(buffers)} named")
            data["inputs"].setdefault(macro, {})[pin] = {
                "clock": clock, "writer": writer, "writers": whole(writers, where),
                "slack": number(fields[6], where), "margin": number(fields[7], where), "buffers": buffers,
                "setup": number(fields[10], where), "setup_writer": fields[11],
                "added": number(fields[12], where), "zero_delay": number(fields[13], where)}
        elif kind == "tied":
            data["tied"].setdefault(fields[1], {})[fields[2]] = fields[3]
        elif kind == "read":
            data["read"][fields[1]] = (number(fields[2], where), fields[3])
        elif kind == "end":
            end = (whole(fields[1], where), whole(fields[2], where))
    if end is None:
        raise Unjudged(f"{path} has no end row, the session stopped early")

    # every register file needs both clock arrivals, a read path and one row per input
    macros = sorted(data["clocks"])
    if len(macros) != end[0]:
        raise Unjudged(f"{path}: {len(macros)} register files with clock rows, the session found {end[0]}")
    rows = 0
    for macro in macros:
        if set(data["clocks"][macro]) != {"wclk", "rclk"}:
            raise Unjudged(f"{path}: {macro} lacks a clock arrival")
        if macro not in data["read"]:
            raise Unjudged(f"{path}: {macro} has no read path")
        if not data["inputs"].get(macro):
            raise Unjudged(f"{path}: {macro} has no timed input")
        for pin, row in data["inputs"][macro].items():
            if row["clock"] not in ("wclk", "rclk"):
                raise Unjudged(f"{path}: {macro}/{pin} is checked against {row['clock']}")
        rows += len(data["inputs"][macro]) + len(data["tied"].get(macro, {}))
    if rows != end[1]:
        raise Unjudged(f"{path}: {rows} input rows for {end[1]} inputs")
    if compared and set(data["signoff"]) != {"setup", "hold"}:
        raise Unjudged(f"{path}: the comparison with the sign-off's figures is missing")
    if not compared and data["signoff"]:
        raise Unjudged(f"{path}: a hand-off set's rows hold a comparison with a sign-off run")
    data["macros"] = macros
    return data


def judge_corner(data, macro, shift):
    # window of one register file at one corner, after moving its clock earlier by shift
    clocks = {name: (early - shift, late - shift) for name, (early, late) in data["clocks"][macro].items()}
    pins = data["inputs"][macro]
    margin = {pin: row["margin"] + shift for pin, row in pins.items()}
    setup = {pin: row["setup"] - shift for pin, row in pins.items()}
    read, read_end = data["read"][macro]
    read += shift
    worst = min(margin, key=margin.get)
    tightest = min(setup, key=setup.get)
    zero_delay = min(row["zero_delay"] + shift for row in pins.values())
    latest = min(min(clocks[pins[pin]["clock"]][1] + margin[pin] - HOLD_DERATE_PS for pin in pins),
                 clocks["rclk"][1] + read)
    earliest = max(clocks[pins[pin]["clock"]][0] - setup[pin] for pin in pins)
    misses = []
    if margin[worst] < HOLD_DERATE_PS:
        misses.append(f"hold margin {margin[worst]:.1f} ps at {worst} from {pins[worst]['writer']}, "
                      f"below {HOLD_DERATE_PS:.0f} ps")
    if setup[tightest] < 0:
        misses.append(f"input setup {setup[tightest]:.1f} ps at {tightest} from {pins[tightest]['setup_writer']}")
    if read < 0:
        misses.append(f"read setup {read:.1f} ps to {read_end}")
    return {
        "early": min(early for early, _ in clocks.values()), "late": max(late for _, late in clocks.values()),
        "earliest": earliest, "latest": latest, "worst": worst, "writer": pins[worst]["writer"],
        "margin": margin[worst], "setup": setup[tightest], "setup_pin": tightest, "read": read,
        "zero_delay": zero_delay,
        "buffers": {name for row in pins.values() for name in row["buffers"]}, "misses": misses}


def write_pins(out, layout, sessions):
    with open(out / "pins.tsv", "w") as file:
        file.write("layout\tcorner\tmacro\tpin\tclock\twriter\twriters\thold_slack_ps\tmargin_ps\t"
                   "hold_buffers\tsetup_slack_ps\tsetup_writer\tbuffer_names\tbuffer_delay_ps\t"
                   "zero_delay_margin_ps\n")
        for corner in CORNERS:
            data = sessions[corner]
            for macro in data["macros"]:
                for pin, row in data["inputs"][macro].items():
                    file.write(f"{layout}\t{corner}\t{macro}\t{pin}\t{row['clock']}\t{row['writer']}\t"
                               f"{row['writers']}\t{row['slack']:.3f}\t{row['margin']:.3f}\t{len(row['buffers'])}\t"
                               f"{row['setup']:.3f}\t{row['setup_writer']}\t{','.join(row['buffers']) or '-'}\t"
                               f"{row['added']:.3f}\t{row['zero_delay']:.3f}\n")
                for pin, cell in data["tied"].get(macro, {}).items():
                    file.write(f"{layout}\t{corner}\t{macro}\t{pin}\ttied\t{cell}\t0\t-\t-\t0\t-\t-\t-\t-\t-\n")


def advance_table(sessions):
    # how far each clock must move earlier to enter its window at each corner, and how far input setup lets it go
    lines = [f"{'register file':36} {'FF enter':>8} {'SS enter':>8} {'SS room':>7} {'FF room':>7}"]
    for macro in sessions["SS"]["macros"]:
        ss = judge_corner(sessions["SS"], macro, 0.0)
        ff = judge_corner(sessions["FF"], macro, 0.0)
        lines.append(f"{macro:36} {max(0.0, HOLD_DERATE_PS - ff['margin']):8.1f} "
                     f"{max(0.0, HOLD_DERATE_PS - ss['margin']):8.1f} {ss['setup']:7.1f} {ff['setup']:7.1f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Check that every register file is clocked inside its window.")
    parser.add_argument("--netlist", required=True, help="final netlist, with its DEF beside it for a sign-off run")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--signoff-dir", help="the sign-off run of that layout")
    source.add_argument("--handoff-dir", help="a hand-off set that holds the netlist and its SPEF by corner")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--eco-kit", help="updated kit folder, for the ECO layout")
    parser.add_argument("--macros", type=int, default=18, help="register files expected")
    parser.add_argument("--threads", type=int, default=4, help="threads per session")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for both sessions")
    parser.add_argument("--reuse", action="store_true", help="judge the session rows already in --out")
    parser.add_argument("--assume-shift-ps", type=float, default=0.0,
                        help="what-if: judge every register file as if its clock came this much earlier")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    layout = Path(args.netlist).stem
    if args.signoff_dir:
        say(f"{layout} from {args.netlist}, sign-off run {args.signoff_dir}")
    else:
        say(f"{layout} from {args.netlist}, hand-off set {args.handoff_dir} with the kit's Liberty and "
            f"constraints/func.sdc, no cross-check against a report.json")

    # time both corners, or reuse rows that are newer than the layout and the parasitics
    try:
        if args.handoff_dir:
            check_handoff(args)
        if args.reuse:
            for corner in CORNERS:
                rows = args.out / f"{corner}.tsv"
                if args.signoff_dir:
                    spef = Path(args.signoff_dir) / "parasitics" / f"{corner}.spef"
                else:
                    spef = Path(args.handoff_dir) / f"{layout}_{corner}.spef"
                if rows.exists() and any(rows.stat().st_mtime < path.stat().st_mtime
                                         for path in (Path(args.netlist), spef)):
                    raise Unjudged(f"{rows} is older than the layout or its parasitics")
            say(f"reusing the session rows in {args.out}")
        else:
            run_sessions(args, args.out)
        sessions = {corner: read_session(args.out / f"{corner}.tsv", corner, args.netlist, bool(args.signoff_dir))
                    for corner in CORNERS}
        macros = sessions["SS"]["macros"]
        if macros != sessions["FF"]["macros"]:
            raise Unjudged("the SS and FF sessions found different register files")
        if len(macros) != args.macros:
            raise Unjudged(f"found {len(macros)} register files, expected {args.macros}")
        for macro in macros:
            if (set(sessions["SS"]["inputs"][macro]) != set(sessions["FF"]["inputs"][macro]) or
                    set(sessions["SS"]["tied"].get(macro, {})) != set(sessions["FF"]["tied"].get(macro, {}))):
                raise Unjudged(f"{macro} has different timed inputs at SS and FF")
    except Unjudged as error:
        say(f"ERROR {error}")
        say("FAIL, the check could not judge the layout")
        return 2

    if args.signoff_dir:
        for corner in CORNERS:
            for check, (session, signoff) in sessions[corner]["signoff"].items():
                say(f"{corner} worst {check} slack {session:.1f} ps, the sign-off's {signoff:.1f} ps")
    else:
        say("no cross-check against a report.json, the hand-off set has no sign-off run")
    pins = sum(len(sessions["SS"]["inputs"][macro]) for macro in macros)
    tied = sum(len(sessions["SS"]["tied"].get(macro, {})) for macro in macros)
    say(f"{len(macros)} register files, {pins} inputs timed at SS and FF, {tied} held by tie cells")
    buffers = {name for corner in CORNERS for rows in sessions[corner]["inputs"].values()
               for row in rows.values() for name in row["buffers"]}
    say(f"{len(buffers)} hold buffers on the least-margin paths into the register files")
    shift = args.assume_shift_ps
    if shift:
        say(f"what-if: every register file clock taken {shift:.1f} ps earlier, the layout is unchanged")

    # judge each register file at both corners
    header = (f"{'register file':36} {'SS arrival':>13} {'FF arrival':>13} {'SS margin':>9} {'FF margin':>9} "
              f"{'FF zero':>7} {'SS write':>8} {'SS read':>7} {'buffers':>7}  {'status':6} "
              f"least margin at SS, then FF (pin < writer)")
    table = [f"Window with the register file hold taken as {50 + HOLD_DERATE_PS:.0f} ps: every margin as timed "
             f"against 50 ps at least {HOLD_DERATE_PS:.0f} ps, write and read setup at least 0, at SS and FF", "",
             header]
    summary = ["layout\tmacro\tcorner\tarrival_early_ps\tarrival_late_ps\twindow_earliest_ps\twindow_latest_ps\t"
               "least_margin_ps\tworst_pin\twriter\tzero_delay_margin_ps\tleast_input_setup_ps\tinput_setup_pin\t"
               "read_setup_ps\thold_buffers\tshift_ps\tin_window"]
    failures = []
    for macro in macros:
        result = {corner: judge_corner(sessions[corner], macro, shift) for corner in CORNERS}
        buffers = result["SS"]["buffers"] | result["FF"]["buffers"]
        inside = not (result["SS"]["misses"] or result["FF"]["misses"])
        for corner in CORNERS:
            r = result[corner]
            summary.append(f"{layout}\t{macro}\t{corner}\t{r['early']:.3f}\t{r['late']:.3f}\t{r['earliest']:.3f}\t"
                           f"{r['latest']:.3f}\t{r['margin']:.3f}\t{r['worst']}\t{r['writer']}\t"
                           f"{r['zero_delay']:.3f}\t{r['setup']:.3f}\t{r['setup_pin']}\t{r['read']:.3f}\t"
                           f"{len(buffers)}\t{shift:.1f}\t{'yes' if not r['misses'] else 'no'}")
            for miss in r["misses"]:
                failures.append(f"{macro} leaves its window at {corner}: {miss}")
        ss, ff = result["SS"], result["FF"]
        table.append(f"{macro:36} {ss['early']:6.1f}/{ss['late']:6.1f} {ff['early']:6.1f}/{ff['late']:6.1f} "
                     f"{ss['margin']:9.1f} {ff['margin']:9.1f} {ff['zero_delay']:7.1f} {ss['setup']:8.1f} "
                     f"{ss['read']:7.1f} {len(buffers):7d}  {'inside' if inside else 'out':6} "
                     f"{ss['worst']} < {ss['writer']}; {ff['worst']} < {ff['writer']}")

    # write the table, the rows by register file and by pin, and the clock advance that each one needs
    table.append("")
    table.append("Arrival is early/late over wclk and rclk (ps). A margin is the hold slack as timed without the "
                 "delay of hold buffers on the path. FF zero is the least FF margin with a zero-delay path from "
                 "the writer's output, for information. SS write is the least input setup slack, SS read the read "
                 "setup slack from rclk. Buffers counts the hold buffers on the least-margin paths.")
    if shift:
        table.append(f"What-if: every register file clock taken {shift:.1f} ps earlier.")
    table += ["", "Clock advance to enter the window, and the room that input setup leaves (ps, as built, before any "
              "what-if):"] + advance_table(sessions)
    (args.out / "table.txt").write_text("\n".join(table) + "\n")
    (args.out / "macros.tsv").write_text("\n".join(summary) + "\n")
    write_pins(args.out, layout, sessions)
    print("\n".join(table), flush=True)
    say(f"wrote {args.out / 'table.txt'}, macros.tsv and pins.tsv")

    for failure in failures:
        say(f"FAIL {failure}")
    outside = len({failure.split(" leaves")[0] for failure in failures})
    if failures:
        say(f"FAIL, {outside} of {len(macros)} register files leave their windows")
        return 1
    say(f"PASS, all {len(macros)} register files inside their windows at SS and FF")
    return 0


if __name__ == "__main__":
    sys.exit(main())

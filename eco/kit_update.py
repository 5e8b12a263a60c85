#!/usr/bin/env python3
"""Kit update for the ECO"""

import argparse
import gzip
import itertools
import os
import re
import sys
from pathlib import Path

# Wire capacitance per unit length, raised by layer
RAISE = {"M1": 1.12, "M2": 1.12, "M3": 1.12, "M4": 1.12, "M5": 1.12, "M6": 1.08, "M7": 1.08}

# The average wires of set_wire_rc take the raise of M2 to M5, which carry most of the signal and clock wiring.
AVERAGE_RAISE = 1.12

GROUPS = ("AO_{vt}_{corner}_nldm_211120.lib.gz", "INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
          "OA_{vt}_{corner}_nldm_211120.lib.gz", "SEQ_{vt}_{corner}_nldm_220123.lib",
          "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz")
CORNERS = ("SS", "TT", "FF")
TECH_LEF = "asap7_tech_1x_201209.lef"


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt", errors="replace") as file:
        return file.read()


def write_text(path, text):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "wt") as file:
        file.write(text)


# Liberty cells

def cell_spans(text):
    """(name, start, end) of each cell group, found by brace depth."""
    spans = []
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text, re.M):
        depth, index = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, index)
            if brace is None:
                raise SystemExit(f"kit_update: cell {match[1]} is not closed")
            depth += 1 if brace.group() == "{" else -1
            index = brace.end()
        spans.append((match[1], match.start(), index))
    return spans


def pins_of(body):
    """{pin: (direction, function or None)} of a cell's text."""
    pins = {}
    parts = re.split(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body, flags=re.M)
    for name, text in zip(parts[1::2], parts[2::2]):
        direction = re.search(r"^\s*direction\s*:\s*(\w+)", text, re.M)
        function = re.search(r"^\s*(?:state_)?function\s*:\s*\"([^\"]*)\"", text, re.M)
        pins[name] = (direction[1] if direction else None, function[1] if function else None)
    return pins


def tokens(expression):
    return re.findall(r"\w+|[!'*&+|^()]", expression)


def evaluate(expression, values):
    """Value of a Liberty function for {pin: 0 or 1}."""
    items = tokens(expression)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        token = take()
        if token == "!":
            return 1 - primary()
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise ValueError(expression)
            return value
        if token in ("0", "1"):
            value = int(token)
        elif token in values:
            value = values[token]
        else:
            raise ValueError(f"{expression}: {token} is no input")
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def conjunction():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value &= primary()
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value ^= conjunction()
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value |= exclusive()
        return value

    result = disjunction()
    if position != len(items):
        raise ValueError(expression)
    return result


def drive_of(name):
    """Drive strength from the cell name: xp33 is 0.33, x1p5 is 1.5, x12f is 12."""
    base = re.sub(r"_ASAP7_75t_\w+$", "", name)
    match = re.search(r"x(p?\d+(?:p\d+)?)[A-Za-z]*$", base)
    if match is None:
        return None
    text = match[1]
    return float("0." + text[1:]) if text.startswith("p") else float(text.replace("p", "."))


def function_key(body):
    """A key that is equal for cells of one function, or None for cells without one (fill, taps)."""
    pins = pins_of(body)
    outputs = sorted((pin, function) for pin, (direction, function) in pins.items() if direction == "output" and function)
    if not outputs:
        return None
    if re.search(r"^\s*ff\s*\(", body, re.M):
        return ("flip-flop",)
    gate = re.search(r"^\s*clock_gating_integrated_cell\s*:\s*(\w+)", body, re.M)
    if gate:
        return ("clock gate", gate[1], tuple(function for _, function in outputs))
    latch = re.search(r"^\s*latch\s*\([^)]*\)\s*\{(.*?)\}", body, re.M | re.S)
    if latch:
        fields = tuple(sorted(re.findall(r"^\s*(data_in|enable)\s*:\s*\"([^\"]*)\"", latch[1], re.M)))
        return ("latch", fields, tuple(function for _, function in outputs))
    inputs = sorted(pin for pin, (direction, _) in pins.items() if direction == "input")
    tables = []
    for _, function in outputs:
        tables.append(tuple(evaluate(function, dict(zip(inputs, bits)))
                            for bits in itertools.product((0, 1), repeat=len(inputs))))
    return ("logic", len(inputs), tuple(sorted(tables)))


def cell_of(name):
    """The cell that a name belongs to: the name without its drive, the letters after the drive kept.

    BUFx2 and BUFx24 are drives of BUFx*, BUFx4f of BUFx*f, ICGx2p67DC of ICGx*DC and HB1xp67 of HB1x*.
    """
    base = re.sub(r"_ASAP7_75t_\w+$", "", name)
    match = re.search(r"x(p?\d+(?:p\d+)?)([A-Za-z]*)$", base)
    if match is None:
        return None
    return base[:match.start()] + "x*" + match[2]


def banned_cells(lib_dir):
    """Every SLVT flip-flop, and the smallest drive of each SLVT cell.

    A cell is a name without its drive, so that no other cell of the same function can hide a smallest drive.
    Every drive of one cell must compute one function.
    """
    cells, functions = {}, {}
    for group in GROUPS:
        text = read_text(lib_dir / ("asap7sc7p5t_" + group.format(vt="SLVT", corner="SS")))
        for name, start, end in cell_spans(text):
            key = function_key(text[start:end])
            if key is None:
                continue
            cell = cell_of(name)
            if cell is None:
                raise SystemExit(f"kit_update: no drive in the name {name}")
            cells.setdefault(cell, []).append(name)
            functions.setdefault(cell, set()).add(key)
    mixed = sorted(cell for cell, keys in functions.items() if len(keys) > 1)
    if mixed:
        raise SystemExit(f"kit_update: drives of one cell compute different functions: {mixed}")
    banned = {}
    for cell, names in cells.items():
        if functions[cell] == {("flip-flop",)}:
            for name in names:
                banned[name] = "flip-flop"
            continue
        drives = {name: drive_of(name) for name in names}
        smallest = min(drives.values())
        for name, drive in drives.items():
            if drive == smallest:
                others = sorted((other for other in names if other != name), key=drives.get)
                banned[name] = f"smallest drive of {cell}" + (f", beside {', '.join(others)}" if others else
                                                             ", its only drive")
    return cells, banned


def mark_dont_use(text, banned):
    """Add dont_use to each banned cell of a Liberty text."""
    pieces, last = [], 0
    for name, start, end in cell_spans(text):
        if name not in banned:
            continue
        opening = text.index("{", start) + 1
        pieces += [text[last:opening], "\n    dont_use : true;"]
        last = opening
    return "".join(pieces) + text[last:]


# Wire capacitance

def raised_set_rc(text):
    """The platform's RC script with raised capacitance."""
    def layer(match):
        factor = RAISE.get(match[1], 1.0)
        return f"{match[0][:match.start(2) - match.start(0)]}{float(match[2]) * factor:.5E}"

    text = re.sub(r"set_layer_rc\s+-layer\s+(\w+)\s+-resistance\s+\S+\s+-capacitance\s+(\S+)", layer, text)

    def average(match):
        return f"{match[0][:match.start(1) - match.start(0)]}{float(match[1]) * AVERAGE_RAISE:.5E}"

    return re.sub(r"set_wire_rc\s+-(?:signal|clock)\s+-resistance\s+\S+\s+-capacitance\s+(\S+)", average, text)


def layer_capacitance(set_rc_text):
    """{layer: fF per um} of the platform's RC script."""
    return {layer: float(value) for layer, value in
            re.findall(r"set_layer_rc\s+-layer\s+(\w+)\s+-resistance\s+\S+\s+-capacitance\s+(\S+)", set_rc_text)}


def raised_lef(text, capacitance):
    """The technology LEF with an area capacitance on each signal layer, from the RC script, raised.

    The kit's LEF states no capacitance, so the raised per-um value of the RC script is spread over the layer's
    minimum width (CPERSQDIST is in pF per square um).
    """
    def layer(match):
        name, body = match[1], match[2]
        if name not in RAISE or name not in capacitance:
            return match[0]
        if re.search(r"^\s*CAPACITANCE\b", body, re.M):
            raise SystemExit(f"kit_update: {name} already states a capacitance")
        width = float(re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)[1])
        per_square = capacitance[name] * RAISE[name] / width / 1000.0
        return f"LAYER {name}\n{body} CAPACITANCE CPERSQDIST {per_square:.6E} ;\n\nEND {name}"

    return re.sub(r"^LAYER (\w+)\n(.*?)^END \1", layer, text, flags=re.M | re.S)


def raised_rules(text):
    """The extraction rules with the coupling and fringe columns of M1 to M7 raised; resistance stays."""
    lines = text.split("\n")
    factor, changed = 1.0, 0
    for index, line in enumerate(lines):
        head = re.match(r"^Metal (\d+) (\w+)", line)
        if head:
            factor = 1.0 if head[2] == "RESOVER" else RAISE.get(f"M{head[1]}", 1.0)
            continue
        if line.startswith(("DIST", "END DIST", "WIDTH")) or factor == 1.0:
            continue
        fields = line.split()
        if len(fields) == 4 and all(re.fullmatch(r"[-+.\deE]+", field) for field in fields):
            fields[1] = f"{float(fields[1]) * factor:g}"
            fields[2] = f"{float(fields[2]) * factor:g}"
            lines[index] = " ".join(fields)
            changed += 1
    return "\n".join(lines), changed


def main():
    parser = argparse.ArgumentParser(description="derive the updated kit from the installed one")
    parser.add_argument("--out", default="build/kit_eco")
    args = parser.parse_args()

    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    lib_dir = platform / "lib" / "NLDM"
    out = Path(args.out)
    (out / "lib").mkdir(parents=True, exist_ok=True)

    # Find the banned cells
    cells, banned = banned_cells(lib_dir)
    print(f"kit_update: {len(cells)} SLVT cells, {len(banned)} drives banned")
    (out / "banned_cells.txt").write_text("".join(f"{name}\n" for name in sorted(banned)))
    with open(out / "banned_cells.rpt", "w") as report:
        for name in sorted(banned):
            report.write(f"{name}\t{banned[name]}\n")

    # Mark them dont_use in copies of the SLVT Liberty
    for corner in CORNERS:
        for group in GROUPS:
            file_name = "asap7sc7p5t_" + group.format(vt="SLVT", corner=corner)
            text = read_text(lib_dir / file_name)
            found = {name for name, _, _ in cell_spans(text)}
            marked = mark_dont_use(text, banned)
            write_text(out / "lib" / file_name, marked)
            print(f"kit_update: {file_name}: {len(found & banned.keys())} of {len(found)} cells dont_use")

    # Raise the capacitance of the RC script
    set_rc = (platform / "setRC.tcl").read_text()
    (out / "setRC.tcl").write_text(raised_set_rc(set_rc))
    before, after = layer_capacitance(set_rc), layer_capacitance((out / "setRC.tcl").read_text())
    for layer in sorted(RAISE):
        print(f"kit_update: {layer} {before[layer]:.5g} -> {after[layer]:.5g} fF/um")

    # Raise the capacitance of the technology LEF
    lef = raised_lef((platform / "lef" / TECH_LEF).read_text(), before)
    if lef.count("CAPACITANCE CPERSQDIST") != len(RAISE):
        raise SystemExit("kit_update: the technology LEF did not take a capacitance on every signal layer")
    (out / TECH_LEF).write_text(lef)
    print(f"kit_update: wrote {out / TECH_LEF}")

    # Raise the capacitance of the extraction rules
    rules, changed = raised_rules((platform / "rcx_patterns.rules").read_text())
    if not changed:
        raise SystemExit("kit_update: no capacitance row in the extraction rules")
    (out / "rcx_patterns.rules").write_text(rules)
    print(f"kit_update: {changed} rows of the extraction rules raised")
    return 0


if __name__ == "__main__":
    sys.exit(main())

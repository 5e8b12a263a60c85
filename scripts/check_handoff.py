#!/usr/bin/env python3
"""Hand-off check"""

import argparse
import collections
import fnmatch
import json
import math
import os
import re
import shlex
import subprocess
import sys

from check_floorplan import read_settings, tcl_dict
from handoff_manifest import sha256

# Model and flat port slacks may differ by this many ps. The bounds of the sources add, because on one port
# they can all shift the slack the same way: on-chip variation 0.5, clock reconvergence 0, the model writer's
# delay calculation and table interpolation 3.1 (setup) and 4.6 (hold), and the largest sum on one port of
# the extraction difference and the register pairing in the model's check arcs, 21.1 and 10.4.
SLACK_TOLERANCE = {"setup": 25.0, "hold": 16.0}

# The integration page gives insertion delays in whole ps.
INSERTION_TOLERANCE = 1.0

CORNERS = ("SS", "TT", "FF")
TIMED = (("SS", "setup"), ("FF", "hold"))
SESSION_SECONDS = 1800

faults = []


def progress(text):
    print(f"check_handoff: {text}", flush=True)


def fail(text):
    print(f"  FAIL {text}", flush=True)
    faults.append(text)


def unescape(name):
    return name.replace("\\", "").strip()


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


# Readers

def read_manifest(folder):
    """{file: sha256} of the set's manifest."""
    sums = {}
    for line in open(os.path.join(folder, "MANIFEST")):
        words = line.split()
        if len(words) == 3 and words[1].isdigit() and re.fullmatch(r"[0-9a-f]{64}", words[2]):
            sums[words[0]] = words[2]
    if not sums:
        raise ValueError("MANIFEST lists no file")
    return sums


def read_abstract(path):
    """Macro name, size and {pin: (direction, use, [(layer, rect)])} of the abstract."""
    name, size, pins, pin, layer = None, None, {}, None, None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
        elif words[0] == "SIZE" and name:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = unescape(words[1])
            pins[pin] = ["", "SIGNAL", []]
        elif words[0] == "END" and pin and words[1:] == [pin]:
            pin = None
        elif pin and words[0] == "DIRECTION":
            pins[pin][0] = words[1]
        elif pin and words[0] == "USE":
            pins[pin][1] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            pins[pin][2].append((layer, tuple(float(value) for value in words[1:5])))
    if name is None or size is None or not pins:
        raise ValueError("no MACRO with a SIZE and pins")
    return name, size, {pin: tuple(fields) for pin, fields in pins.items()}


def read_netlist(path):
    """Top module, {port bit: direction}, the nets, and the pins and ports on each net."""
    text = open(path).read()
    modules = re.findall(r"^module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        raise ValueError(f"{len(modules)} modules, not one")
    ports, nets, buses = {}, set(), {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;",
                                                text, re.M):
        bits = expand(unescape(name), int(msb) if msb else None, int(lsb) if lsb else None)
        buses[unescape(name)] = bits
        for bit in bits:
            ports[bit] = direction
    for msb, lsb, name in re.findall(r"^\s*wire\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", text, re.M):
        nets.update(expand(unescape(name), int(msb) if msb else None, int(lsb) if lsb else None))
    if not ports:
        raise ValueError("no port")
    nets.update(ports)
    terminals = collections.Counter(ports.keys())
    for connection in re.findall(r"\.\S+?\s*\(([^()]*)\)", text):
        for item in connection.strip().strip("{}").split(","):
            item = unescape(item)
            if not item or re.fullmatch(r"\d*'[bhd][0-9a-fA-FxXzZ]+", item):
                continue
            for net in buses.get(item, [item]):
                terminals[net] += 1
    unknown = sorted(set(terminals) - nets)
    if unknown:
        raise ValueError(f"connections to undeclared nets: {' '.join(unknown[:5])}")
    return modules[0], ports, nets, terminals


LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*\(([^)]*)\)\s*;|(\})|(\w+)\s*:\s*("[^"]*"|[^;]*);')


def read_liberty(path):
    """Nested groups of a Liberty file, each [kind, name, {attribute: value}, [groups]]."""
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    root = ["root", "", {}, []]
    stack = [root]
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group(1):
            group = [match.group(1), match.group(2).strip().strip('"'), {}, []]
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(3):
            stack[-1][2][match.group(3)] = match.group(4).strip()
        elif match.group(5):
            stack.pop()
            if not stack:
                raise ValueError("unbalanced braces")
        else:
            stack[-1][2][match.group(6)] = match.group(7).strip().strip('"')
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    return root


def model_view(path):
    """Cell name, {pin bit: direction}, {supply pin: type} and the clock tree paths of a timing model."""
    library = read_liberty(path)[3]
    if len(library) != 1 or library[0][0] != "library":
        raise ValueError("no library group")
    cells = [group for group in library[0][3] if group[0] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells, not one")
    types = {group[1]: group[2] for group in library[0][3] if group[0] == "type"}
    templates = {group[1]: group[2] for group in library[0][3] if group[0] == "lu_table_template"}
    cell = cells[0]
    pins, supplies, trees = {}, {}, {}

    def add(group, direction):
        pins[unescape(group[1])] = group[2].get("direction", direction)
        for timing in (child for child in group[3] if child[0] == "timing"):
            kind = timing[2].get("timing_type", "")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                rise = next(child for child in timing[3] if child[0] == "cell_rise")
                index = templates[rise[1]]["index_1"].strip('"() ').split(",") if rise[1] != "scalar" else ["0"]
                if float(index[0]) != 0.0:
                    raise ValueError(f"{group[1]}: {kind} starts at a transition of {index[0]}, not 0")
                trees[(group[1], kind[:3])] = float(rise[2]["values"].strip('"() ').split(",")[0])

    for group in cell[3]:
        if group[0] == "pin":
            add(group, "")
        elif group[0] == "pg_pin":
            supplies[group[1]] = group[2].get("pg_type", "")
        elif group[0] == "bus":
            bus = types[group[2]["bus_type"]]
            declared = expand(group[1], int(bus["bit_from"]), int(bus["bit_to"]))
            bits = [child for child in group[3] if child[0] == "pin"]
            if sorted(unescape(bit[1]) for bit in bits) != sorted(declared):
                raise ValueError(f"bus {group[1]} does not hold the bits of its type")
            for bit in bits:
                add(bit, group[2].get("direction", ""))
    return cell[1], pins, supplies, trees


def spef_nets(path):
    """Every net that a SPEF file describes, by its full name."""
    names, nets, mapping = {}, set(), False
    with open(path) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                key = line.split()[1]
                nets.add(unescape(names.get(key, key)))
            elif line.startswith("*NAME_MAP"):
                mapping = True
            elif mapping and not nets and line.startswith("*"):
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1]
    if not nets:
        raise ValueError("no *D_NET")
    return nets


def insertion_table(path, set_name):
    """{(clock, corner): ps} from the integration page's table of clock insertion delays."""
    lines = open(path).read().split("\n")
    start = next((number for number, line in enumerate(lines)
                  if re.fullmatch(r"\.\. list-table:: Clock insertion delay\s*", line)), None)
    if start is None:
        raise ValueError("no list-table titled 'Clock insertion delay'")
    rows = []
    for line in lines[start + 1:]:
        if line.strip() and not line.startswith(" "):
            break
        cell = re.match(r"\s+(\*)?\s*- (.*)$", line)
        if cell:
            if cell.group(1):
                rows.append([])
            rows[-1].append(cell.group(2).strip().strip("`"))
    header = ["Set", "Clock"] + [f"{corner} (ps)" for corner in CORNERS]
    if not rows or rows[0] != header:
        raise ValueError(f"the table's header is not {', '.join(header)}")
    table = {}
    for row in rows[1:]:
        if len(row) != len(header):
            raise ValueError(f"row {row} has not {len(header)} cells")
        if row[0].lower() == set_name.lower():
            for corner, value in zip(CORNERS, row[2:]):
                table[(row[1], corner)] = float(value)
    if not table:
        raise ValueError(f"no row for the {set_name} set")
    return table


def read_session(path):
    """References and {port: slacks} of a timing session's report."""
    references, ports = {}, {}
    lines = open(path).read().split("\n")
    if "end" not in lines:
        raise ValueError("the report stops early")
    for line in lines[:lines.index("end")]:
        words = line.split()
        if words[:1] == ["reference"] and len(words) == 5:
            references[words[1]] = (words[2], float(words[3]), float(words[4]))
        elif words[:1] == ["port"] and len(words) in (5, 7):
            ports[words[1]] = [float(value.replace("INF", "inf")) for value in words[3:]]
        else:
            raise ValueError(f"unread line: {line}")
    return references, ports


# Timing

DELAY = re.compile(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay"
                   r"(?: -reference_pin \[get_pins \{[^}]*\}\])? (\[get_ports \{[^}]*\}\])$")
KEPT = ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_max_delay", "set_false_path",
        "set_load", "set_driving_cell", "set_case_analysis", "set_timing_derate")


def top_constraints(path, references):
    """The hand-off constraints as a top level applies them around the model, and the budgeted ports."""
    lines, budgeted = [], set()
    for line in open(path).read().replace("\\\n", " ").split("\n"):
        command = line.split()[0] if line.split() else ""
        if not command or command.startswith("#") or command == "current_design":
            continue
        delay = DELAY.match(line)
        if delay:
            kind, value, clock, side, ports = delay.groups()
            budgeted.add(unescape(ports[len("[get_ports {"):-2]))
            if "-reference_pin" in line:
                # Count the budget from the port's clock edge, adding the arrival at the reference register
                if clock not in references:
                    raise ValueError(f"no reference arrival for {clock}")
                late, early = references[clock][1:]
                if kind == "input":
                    value = float(value) + (late if side == "max" else early)
                else:
                    value = float(value) - (late if side == "max" else early)
            lines.append(f"set_{kind}_delay {float(value):.4f} -clock [get_clocks {{{clock}}}] -{side} "
                         f"-add_delay {ports}")
        elif command == "set_timing_derate" and "get_lib_cells" in line:
            continue
        # The global derates stay: the model's arcs carry no OCV, so a top level derates them as any cell's
        elif command in KEPT and not re.search(r"get_(pins|cells|nets)", line):
            lines.append(line)
        else:
            raise ValueError(f"unread line: {line[:100]}")
    return "\n".join(lines) + "\n", budgeted


def run_session(pnr, step, corner, work, environment):
    """Run one timing session and return its report."""
    report = os.path.join(work, f"{step}_{corner}.txt")
    log = os.path.join(work, f"{step}_{corner}.log")
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ, CHECK_STEP=step, CHECK_CORNER=corner, CHECK_REPORT=report, **environment)
    progress(f"{step} timing at {corner}, log in {log}")
    try:
        with open(log, "w") as stream:
            result = subprocess.run(shlex.split(pnr) + ["scripts/check_handoff.tcl"], env=environment,
                                    stdout=stream, stderr=subprocess.STDOUT, timeout=SESSION_SECONDS)
    except subprocess.TimeoutExpired:
        raise ValueError(f"the {step} session at {corner} ran past {SESSION_SECONDS} s")
    if result.returncode != 0:
        print("".join(open(log).readlines()[-15:]))
        raise ValueError(f"the {step} session at {corner} exited with {result.returncode}")
    return read_session(report)


def wrapper(netlist_path, top, path):
    """A top level that holds the block and passes every port through."""
    text = open(netlist_path).read()
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;", text, re.M)
    names = [name for _, _, name in declarations]
    lines = [f"module {top}_top ({', '.join(names)});"]
    lines += [f"  {direction} {width or ''}{name};" for direction, width, name in declarations]
    lines.append(f"  {top} block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return f"{top}_top"


def bus_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def compare_timing(args, folder, top, netlist, nets, terminals):
    """Port slacks of each timing model against flat timing of the netlist."""
    signoff_gds = None
    report = os.path.join(args.signoff, "report.json")
    if os.path.exists(report):
        inputs = json.load(open(report)).get("inputs", {})
        signoff_gds = [digest for name, digest in inputs.items() if name.endswith(".gds")]
    own_gds = sha256(os.path.join(folder, f"{top}.gds"))
    wrapper_top = wrapper(netlist, top, os.path.join(args.work, "wrapper.v"))
    differences = open(args.differences, "w") if args.differences else None
    if differences:
        differences.write("corner check port flat_ps model_ps difference_ps\n")

    for corner, check in TIMED:
        # Take the sign-off's parasitics where its run is finished and of this layout
        spef = os.path.join(args.signoff, "parasitics", f"{corner}.spef")
        if signoff_gds and own_gds in signoff_gds and os.path.exists(spef):
            progress(f"flat timing at {corner} reads the sign-off's parasitics, {spef}")
        else:
            reason = ("does not exist" if not os.path.isdir(args.signoff) else
                      "has not finished" if signoff_gds is None else
                      "is of another layout" if own_gds not in signoff_gds else "holds no parasitics")
            spef = os.path.join(folder, f"{top}_{corner}.spef")
            progress(f"flat timing at {corner} reads the hand-off parasitics, since the sign-off run in "
                     f"{args.signoff} {reason}")
        compare_nets(nets, terminals, spef)

        environment = {"CHECK_NETLIST": netlist, "CHECK_SPEF": spef}
        if args.kit:
            environment["CHECK_UPDATED_LIB_DIR"] = os.path.join(args.kit, "lib")
        references, flat = run_session(args.timer, "flat", corner, args.work, environment)
        for clock, (pin, late, early) in sorted(references.items()):
            print(f"  {clock} budgets count from {pin}, {early:.1f} ps early and {late:.1f} ps late")

        text, budgeted = top_constraints(os.path.join(folder, "func.sdc"), references)
        sdc = os.path.join(args.work, f"top_{corner}.sdc")
        with open(sdc, "w") as stream:
            stream.write(text)
        environment = {"CHECK_MODEL": os.path.join(folder, f"{top}_{corner}.lib"), "CHECK_SDC": sdc,
                       "CHECK_WRAPPER": os.path.join(args.work, "wrapper.v"), "CHECK_WRAPPER_TOP": wrapper_top}
        model = run_session(args.timer, "model", corner, args.work, environment)[1]

        # Compare bit by bit; the flat slack without the credit for a clock path that the port's register
        # shares with the reference register is what a top level can see
        column = 0 if check == "setup" else 1
        progress(f"{check} slack at {corner} by port (ps)")
        print(f"  {'port':<12} {'timed':>7} {'flat':>9} {'no credit':>9} {'model':>9} {'worst diff':>10}  at")
        unmatched = sorted(port for port in budgeted if port not in flat or port not in model)
        if unmatched:
            fail(f"timing: no slack for {' '.join(unmatched[:5])} in one of the sessions")
        groups = collections.defaultdict(list)
        for port in sorted(budgeted - set(unmatched)):
            groups[bus_of(port)].append((flat[port][column], flat[port][column + 2], model[port][column], port))
        limit = SLACK_TOLERANCE[check]
        compared = []
        for bus, rows in sorted(groups.items()):
            timed = [row for row in rows if not (math.isinf(row[1]) and math.isinf(row[2]))]
            finite = [row for row in timed if not math.isinf(row[1]) and not math.isinf(row[2])]
            if not finite:
                print(f"  {bus:<12} {0:>3}/{len(rows):<3}   no path in either session")
            else:
                worst = max(finite, key=lambda row: abs(row[2] - row[1]))
                print(f"  {bus:<12} {len(finite):>3}/{len(rows):<3} {min(row[0] for row in finite):9.1f} "
                      f"{min(row[1] for row in finite):9.1f} {min(row[2] for row in finite):9.1f} "
                      f"{worst[2] - worst[1]:+10.1f}  {worst[3]}")
                compared += finite
            lonely = [row[3] for row in timed if row not in finite]
            if lonely:
                fail(f"timing: {bus} {check} at {corner}: {' '.join(lonely)} timed in one session only")
            apart = [row for row in finite if abs(row[2] - row[1]) > limit]
            if apart:
                fail(f"timing: {bus} {check} at {corner}: {len(apart)} of {len(finite)} bits more than {limit:.0f} ps "
                     f"apart, {worst[3]} model {worst[2]:.1f} ps and flat {worst[1]:.1f} ps")
        if not compared:
            fail(f"timing: no port has a {check} slack at {corner} in both sessions")
        else:
            worst = max(compared, key=lambda row: abs(row[2] - row[1]))
            print(f"  largest difference {worst[2] - worst[1]:+.1f} ps at {worst[3]}, tolerance {limit:.0f} ps")
        if differences:
            for row in compared:
                differences.write(f"{corner} {check} {row[3]} {row[1]:.3f} {row[2]:.3f} {row[2] - row[1]:+.3f}\n")
        others = sorted(port for port, slacks in flat.items() if port not in budgeted
                        and not all(math.isinf(value) for value in slacks[:2]))
        print(f"  not compared, since they have no budget: {' '.join(others)}")
    if differences:
        differences.close()


# Main

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="hand-off set")
    parser.add_argument("--name", required=True, help="the set's name in the integration page (frozen or ECO)")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off run of this layout")
    parser.add_argument("--kit", help="updated kit that the set was built on")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--integration", default="doc/integration.rst")
    parser.add_argument("--timer", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--differences", help="file for the flat and model slack of every compared port")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    folder = args.folder
    settings = read_settings(args.settings)
    top = settings["top"]
    progress(f"reading the {args.name} set in {folder}")

    def view(reader, *arguments):
        try:
            return reader(*arguments)
        except (OSError, ValueError, KeyError, IndexError, StopIteration) as error:
            fail(f"{reader.__name__} {' '.join(map(str, arguments))}: {error}")
            return None

    # Manifest
    progress("manifest")
    sums = view(read_manifest, folder) or {}
    wanted = [f"{top}.gds", f"{top}.v", f"{top}.lef", "func.sdc", "shift.sdc"]
    wanted += [f"{top}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    for name in wanted:
        if name not in sums:
            fail(f"manifest: {name} is not listed")
    for name, digest in sums.items():
        path = os.path.join(folder, name)
        if not os.path.exists(path) or sha256(path) != digest:
            fail(f"manifest: {name} is missing or differs from its sum")
    print(f"  {len(sums)} files")

    # Pins
    progress("pins of the abstract, the netlist and the models")
    abstract = view(read_abstract, os.path.join(folder, f"{top}.lef"))
    netlist = os.path.join(folder, f"{top}.v")
    read = view(read_netlist, netlist)
    models = {corner: view(model_view, os.path.join(folder, f"{top}_{corner}.lib")) for corner in CORNERS}
    if abstract is None or read is None or None in models.values():
        return finish(args)
    macro, size, lef_pins = abstract
    module, ports, nets, terminals = read
    supplies = {pin: fields for pin, fields in lef_pins.items() if fields[1] in ("POWER", "GROUND")}
    signals = {pin: fields[0].lower() for pin, fields in lef_pins.items() if pin not in supplies}
    if not macro == module == top:
        fail(f"pins: the abstract is {macro} and the netlist {module}, not {top}")
    views = {"abstract": signals}
    for corner, (cell, pins, pg_pins, trees) in models.items():
        if cell != top:
            fail(f"pins: the {corner} model is cell {cell}, not {top}")
        views[f"{corner} model"] = pins
        for pin, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")):
            if pg_pins.get(pin) != kind:
                fail(f"pins: the {corner} model has no {kind} pin {pin}")
    for name, pins in views.items():
        for pin in sorted(set(ports) | set(pins)):
            if pin not in pins:
                fail(f"pins: {pin} is in the netlist but not in the {name}")
            elif pin not in ports:
                fail(f"pins: {pin} is in the {name} but not in the netlist")
            elif pins[pin] != ports[pin]:
                fail(f"pins: {pin} is {pins[pin]} in the {name} and {ports[pin]} in the netlist")
    print(f"  {len(ports)} signal bits in the netlist and {len(views)} other views, "
          f"supplies {' '.join(sorted(supplies))}")

    # Outline and pin sides
    progress("outline and pin sides")
    die = [float(value) for value in settings["die_box"].split()]
    keepout = [float(value) for value in settings["keepout_box"].split()]
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"  abstract {size[0]:.3f} x {size[1]:.3f} um, die {width:.3f} x {height:.3f} um")
    if abs(size[0] - width) > 0.0005 or abs(size[1] - height) > 0.0005:
        fail(f"outline: the abstract is {size[0]} x {size[1]} um, the die {width:.3f} x {height:.3f} um")
    sides = tcl_dict(settings["pin_sides"])
    layers = {"left": settings["pin_layer_horizontal"], "right": settings["pin_layer_horizontal"],
              "top": settings["pin_layer_vertical"], "bottom": settings["pin_layer_vertical"]}
    for pin, (direction, use, shapes) in sorted(lef_pins.items()):
        if not shapes:
            fail(f"sides: {pin} has no shape")
            continue
        inside_keepout = any(rect[0] < keepout[2] and keepout[0] < rect[2] and rect[1] < keepout[3]
                             and keepout[1] < rect[3] for _, rect in shapes)
        if inside_keepout:
            fail(f"sides: {pin} meets the keep-out")
        if pin in supplies:
            # Supply pins are the straps over the block, not pins on an edge
            for layer, rect in shapes:
                if layer != settings["supply_pin_layer"] or rect[0] < 0 or rect[1] < 0 or rect[2] > width \
                        or rect[3] > height:
                    fail(f"sides: supply {pin} has a shape on {layer} at {rect}, not on "
                         f"{settings['supply_pin_layer']} inside the outline")
            continue
        wanted = [side for side, patterns in sides.items()
                  if any(fnmatch.fnmatchcase(bus_of(pin), pattern) for pattern in patterns)]
        if len(wanted) != 1:
            fail(f"sides: {pin} has no single side in the settings")
            continue
        edge = {"left": lambda r: r[0] <= 0.0005, "right": lambda r: r[2] >= width - 0.0005,
                "bottom": lambda r: r[1] <= 0.0005, "top": lambda r: r[3] >= height - 0.0005}[wanted[0]]
        for layer, rect in shapes:
            if not edge(rect) or layer != layers[wanted[0]]:
                fail(f"sides: {pin} has a shape on {layer} at {rect}, not on {layers[wanted[0]]} at the "
                     f"{wanted[0]} edge")
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if supply not in supplies or supplies[supply][1] != use:
            fail(f"sides: the abstract has no {use} pin {supply}")

    # Layout
    progress("GDS against the abstract")
    try:
        import klayout.db
        layout = klayout.db.Layout()
        layout.read(os.path.join(folder, f"{top}.gds"))
        cells = [cell.name for cell in layout.top_cells()]
        box = layout.top_cells()[0].dbbox() if len(cells) == 1 else None
        print(f"  top cells {' '.join(cells)}, box {box}")
        if cells != [macro]:
            fail(f"layout: the GDS's top cells are {cells}, not {macro}")
        elif any(abs(a - b) > 0.0005 for a, b in zip((box.left, box.bottom, box.right, box.top),
                                                      (0.0, 0.0, size[0], size[1]))):
            fail(f"layout: the GDS spans {box}, the abstract 0 0 {size[0]} {size[1]}")
    except (ImportError, RuntimeError, OSError) as error:
        fail(f"layout: cannot read the GDS: {error}")

    progress("parasitics against the netlist's nets")
    print(f"  {len(nets)} nets, {sum(1 for net in nets if terminals[net] < 2)} "
          f"with a single pin or port and so no wire")
    for corner in CORNERS:
        compare_nets(nets, terminals, os.path.join(folder, f"{top}_{corner}.spef"))

    # Timing
    progress("port timing of the models against flat timing")
    try:
        compare_timing(args, folder, top, netlist, nets, terminals)
    except (OSError, ValueError) as error:
        fail(f"timing: {error}")

    # Clock insertion delay
    progress("clock insertion delay that the models carry, midway between the earliest and latest register (ps)")
    table = view(insertion_table, args.integration, args.name)
    print(f"  {'clock':<6} {'corner':<6} {'earliest':>8} {'latest':>8} {'midway':>8} {'page':>8}")
    for clock in ("clk", "hclk"):
        for corner in CORNERS:
            trees = models[corner][3]
            if (clock, "min") not in trees or (clock, "max") not in trees:
                fail(f"insertion: the {corner} model has no clock tree path for {clock}")
                continue
            earliest, latest = trees[(clock, "min")], trees[(clock, "max")]
            midway = (earliest + latest) / 2
            page = table.get((clock, corner)) if table else None
            print(f"  {clock:<6} {corner:<6} {earliest:8.1f} {latest:8.1f} {midway:8.1f} "
                  f"{'-' if page is None else f'{page:.0f}':>8}")
            if table is not None and page is None:
                fail(f"insertion: the page gives no {corner} figure for {clock} of the {args.name} set")
            elif page is not None and abs(page - midway) > INSERTION_TOLERANCE:
                fail(f"insertion: {clock} at {corner} is {midway:.1f} ps in the model and {page:.0f} ps on the page")
    return finish(args)


def compare_nets(nets, terminals, spef):
    """Every net with a wire must be in the SPEF, and the SPEF may name no other net."""
    try:
        described = spef_nets(spef)
    except (OSError, ValueError) as error:
        fail(f"parasitics: {spef}: {error}")
        return
    missing = sorted(net for net in nets - described if terminals[net] >= 2)
    extra = sorted(described - nets)
    print(f"  {os.path.basename(spef)}: {len(described)} nets, {len(missing)} wired nets missing, "
          f"{len(extra)} unknown")
    if missing:
        fail(f"parasitics: {spef} lacks {len(missing)} wired nets, such as {' '.join(missing[:5])}")
    if extra:
        fail(f"parasitics: {spef} names {len(extra)} nets that the netlist lacks, such as {' '.join(extra[:5])}")


def finish(args):
    if faults:
        print(f"check_handoff: FAIL {args.name} set, {len(faults)} faults")
        return 1
    print(f"check_handoff: PASS {args.name} set")
    return 0


if __name__ == "__main__":
    sys.exit(main())

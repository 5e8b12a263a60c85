#!/usr/bin/env python3
"""Floorplan check"""

import argparse
import collections
import fnmatch
import os
import re
import sys

DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
CORE_CLOCK = "clk"
FABRIC_CLOCK = "hclk"


def read_settings(path):
    """Read the plain 'set name value' lines of the flow settings."""
    text = open(path).read()
    settings = {}
    position = 0
    pattern = re.compile(r"^set (\w+) ", re.M)
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        name = match.group(1)
        start = match.end()
        if text[start] == "{":
            depth = 0
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            settings[name] = text[start + 1:end]
            position = end + 1
        else:
            end = text.index("\n", start)
            settings[name] = text[start:end].strip()
            position = end
    return settings


def tcl_dict(value):
    """Split a Tcl list of pairs, where a value may be a braced list."""
    words = re.findall(r"\{[^}]*\}|\S+", value)
    return {words[i]: words[i + 1].strip("{}").split() for i in range(0, len(words), 2)}


def kit_lefs(settings):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    return [os.path.join(platform, "lef", name) for name in
            ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", settings["macro_master"] + ".lef")]


def read_lef_sizes(paths):
    """Size and class of every macro in the LEF files."""
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                sizes[name] = [0.0, 0.0, ""]
            elif name and words[:1] == ["SIZE"]:
                sizes[name][0] = float(words[1])
                sizes[name][1] = float(words[3])
            elif name and words[:1] == ["CLASS"]:
                sizes[name][2] = " ".join(words[1:]).rstrip(" ;")
    return sizes


def read_lef_pins(paths):
    """Direction of every pin of every macro in the LEF files."""
    pins = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                pins[name] = {}
            elif name and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[:1] == ["DIRECTION"]:
                pins[name][pin] = words[1].rstrip(";")
            elif words[:1] == ["END"] and len(words) >= 2 and words[1] == pin:
                pin = None
    return pins


def read_def(path):
    """Die, components, pins, rows and blockages of a DEF file."""
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design = {"die": die, "components": [], "pins": [], "rows": [], "layer_blockages": [],
              "placement_blockages": [], "special_layers": set()}
    for line in re.findall(r"^ROW .*$", text, re.M):
        words = line.split()
        x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        name, master = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if place:
            x, y, orient = float(place.group(1)) / scale, float(place.group(2)) / scale, place.group(3)
        else:
            x, y, orient = None, None, None
        design["components"].append((name.replace("\\", ""), master, x, y, orient))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section.group(1).split(";\n") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        if name and place:
            design["pins"].append((name.group(1).replace("\\", ""), float(place.group(1)) / scale,
                                   float(place.group(2)) / scale, layer.group(1) if layer else "",
                                   use.group(1) if use else "SIGNAL"))
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not box:
            continue
        box = [float(v) / scale for v in box.groups()]
        layer = re.search(r"- LAYER (\S+)", entry)
        if layer:
            design["layer_blockages"].append((layer.group(1), box))
        elif "PLACEMENT" in entry:
            design["placement_blockages"].append(box)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section.group(1)))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    design["signal_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section.group(1))) if section else set()
    design["nets"] = {}
    declared = re.search(r"^NETS (\d+) ;", text, re.M)
    design["declared_nets"] = int(declared.group(1)) if declared else 0
    if section:
        connection = re.compile(r"\( (\S+) (\S+) \)")
        entry = re.compile(r"^\s*- (\S+)((?:\s+\( \S+ \S+ \))*)(?=\s*[+;])", re.M)
        for match in entry.finditer(section.group(1)):
            pins = [(inst.replace("\\", ""), pin) for inst, pin in connection.findall(match.group(2))]
            design["nets"][match.group(1).replace("\\", "")] = pins
    return design


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def layer_number(layer):
    return int(layer[1:]) if re.fullmatch(r"M\d+", layer) else 0


class Netlist:
    """Connections of a placed design, with the directions of its cells' pins."""

    def __init__(self, design, lef_pins):
        self.nets = design["nets"]
        self.lef_pins = lef_pins
        self.master = {name: master for name, master, *_ in design["components"]}
        self.net_of = {}
        for net, pins in self.nets.items():
            for inst, pin in pins:
                self.net_of[inst, pin] = net
        self.clock_of_net = {}

    def pins(self, inst):
        return self.lef_pins.get(self.master.get(inst), {})

    def is_buffer(self, inst):
        return self.master.get(inst, "").startswith(("BUF", "INV"))

    def output(self, inst):
        outputs = [pin for pin, direction in self.pins(inst).items() if direction == "OUTPUT"]
        return self.net_of.get((inst, outputs[0])) if len(outputs) == 1 else None

    def driver(self, net):
        port = None
        for inst, pin in self.nets.get(net, []):
            if inst == "PIN":
                port = port or (inst, pin)
            elif self.pins(inst).get(pin) == "OUTPUT":
                return inst, pin
        return port

    def clock(self, inst):
        """Clock port behind a register, through clock gates, buffers and inverters."""
        net = self.net_of.get((inst, "CLK"))
        walked = []
        port = None
        while net is not None and net not in walked:
            if net in self.clock_of_net:
                port = self.clock_of_net[net]
                break
            walked.append(net)
            ports = [pin for cell, pin in self.nets[net] if cell == "PIN"]
            if ports:
                port = ports[0]
                break
            source = self.driver(net)
            if source is None:
                break
            cell, pin = source
            if self.master.get(cell, "").startswith("ICG") and pin == "GCLK":
                net = self.net_of.get((cell, "CLK"))
            elif self.is_buffer(cell) and pin == "Y":
                net = self.net_of.get((cell, "A"))
            else:
                break
        for net in walked:
            self.clock_of_net[net] = port
        return port

    def source_register(self, inst, pin="D"):
        """Register that drives a pin, through buffers and inverters."""
        net = self.net_of.get((inst, pin))
        walked = set()
        while net is not None and net not in walked:
            walked.add(net)
            source = self.driver(net)
            if source is None or source[0] == "PIN":
                return None
            cell = source[0]
            if self.is_buffer(cell):
                net = self.net_of.get((cell, "A"))
            elif "CLK" in self.pins(cell) and not self.master[cell].startswith("ICG"):
                return cell
            else:
                return None
        return None

    def fanout(self, net):
        """Scan inputs and ports that a net reaches through buffers and inverters.

        Each is returned with the pin on the net that leads to it and the count of buffers on the way."""
        found = []
        stack = [(net, None, 0)]
        seen = set()
        while stack:
            current, entry, buffers = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.nets.get(current, []):
                first = entry or (inst, pin)
                if inst == "PIN":
                    found.append(("port", pin, first, buffers))
                elif pin == "SI":
                    found.append(("flop", inst, first, buffers))
                elif pin == "A" and self.is_buffer(inst) and (inst, "Y") in self.net_of:
                    stack.append((self.net_of[inst, "Y"], first, buffers + 1))
        return found


def trace_chain(netlist, index, on_chain):
    """Flops of one chain from its scan input, its buffer count, its end and its faults."""
    source = f"scan_in[{index}]"
    net = netlist.net_of.get(("PIN", source))
    chain = {"flops": [], "entries": [], "buffers": 0, "end": None, "faults": []}
    if net is None:
        chain["faults"].append(f"chain {index}: port {source} is not connected")
        return chain
    while True:
        last = chain["flops"][-1] if chain["flops"] else source
        reached = [item for item in netlist.fanout(net) if item[0] == "flop" or item[1].startswith("scan_out[")]
        if not reached:
            chain["faults"].append(f"chain {index} is broken after {last}")
            break
        if len(reached) > 1:
            names = ", ".join(item[1] for item in reached[:3])
            chain["faults"].append(f"chain {index} forks after {last} into {len(reached)} ({names})")
            break
        kind, name, entry, buffers = reached[0]
        chain["buffers"] += buffers
        chain["entries"].append(entry)
        if kind == "port":
            chain["end"] = name
            if name != f"scan_out[{index}]":
                chain["faults"].append(f"chain {index} ends at {name}")
            break
        if name in on_chain:
            where = "loops back" if on_chain[name] == index else f"runs into chain {on_chain[name]}"
            chain["faults"].append(f"chain {index} {where} at {name}")
            break
        on_chain[name] = index
        chain["flops"].append(name)
        net = netlist.output(name)
        if net is None:
            chain["faults"].append(f"chain {index}: the output of {name} is not connected")
            break
    return chain


def check_chains(design, lef_pins, settings, fail):
    """Trace every scan chain and hold it to its clock, its balance and its ends."""
    netlist = Netlist(design, lef_pins)
    if len(design["nets"]) != design["declared_nets"]:
        fail(f"{len(design['nets'])} of the {design['declared_nets']} nets were read")

    # Chains and their clocks
    core_count = int(settings["scan_chains_core"])
    fabric = int(settings["scan_chain_fabric"])
    if fabric < core_count:
        fail(f"the fabric chain {fabric} is also one of the {core_count} core chains")
    wanted = {index: CORE_CLOCK for index in range(core_count)}
    wanted[fabric] = FABRIC_CLOCK
    for name in sorted(pin for pins in design["nets"].values() for inst, pin in pins if inst == "PIN"):
        match = re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", name)
        if match and int(match.group(1)) not in wanted:
            fail(f"port {name} belongs to no chain of the settings")

    # Trace each chain
    on_chain = {}
    lengths = {}
    for index, clock in sorted(wanted.items()):
        chain = trace_chain(netlist, index, on_chain)
        flops = chain["flops"]
        lengths[index] = len(flops)
        clocks = collections.Counter(netlist.clock(flop) for flop in flops)
        names = ", ".join(f"{count} on {name or 'no clock port'}" for name, count in sorted(clocks.items(), key=str))
        print(f"  chain {index}: {len(flops)} flops ({names or 'none'}), {chain['buffers']} buffers and "
              f"inverters, to {chain['end'] or 'no port'}")
        for message in chain["faults"]:
            fail(message)
        if not flops:
            fail(f"chain {index} holds no flop")
        if len(clocks) > 1:
            fail(f"chain {index} mixes clocks: {names}")
        elif clocks and clock not in clocks:
            fail(f"chain {index} is on {next(iter(clocks)) or 'no clock port'}, not {clock}")
        if flops:
            source = netlist.source_register(flops[-1])
            if source and netlist.clock(source) != netlist.clock(flops[-1]):
                fail(f"chain {index} ends on {flops[-1]}, the first stage of a synchronizer from {source}")

    # Balance and coverage
    core_lengths = [lengths[index] for index in range(core_count)]
    if core_lengths and max(core_lengths) - min(core_lengths) > 1:
        fail(f"the core chain lengths differ by {max(core_lengths) - min(core_lengths)} flops "
             f"({min(core_lengths)} to {max(core_lengths)})")
    scan_flops = [name for name, master, *_ in design["components"] if "SI" in lef_pins.get(master, {})]
    missing = [name for name in scan_flops if name not in on_chain]
    print(f"  {len(on_chain)} of {len(scan_flops)} scan flops on a chain")

    # Find loops among the flops left over
    successor = {}
    for name in missing:
        output = netlist.output(name)
        reached = [item[1] for item in netlist.fanout(output) if item[0] == "flop"] if output else []
        if len(reached) == 1:
            successor[name] = reached[0]
    in_loop = set()
    for start in successor:
        walk = []
        current = start
        while current in successor and current not in walk and current not in in_loop:
            walk.append(current)
            current = successor[current]
        if current in walk:
            in_loop.update(walk[walk.index(current):])
    if in_loop:
        fail(f"{len(in_loop)} scan flops form loops off the chains, such as {', '.join(sorted(in_loop)[:3])}")
    missing = [name for name in missing if name not in in_loop]
    if missing:
        fail(f"{len(missing)} scan flops are on no chain, such as {', '.join(missing[:3])}")
    plain = [name for name, master, *_ in design["components"]
             if "CLK" in lef_pins.get(master, {}) and "SI" not in lef_pins[master] and not master.startswith("ICG")]
    print(f"  {len(plain)} registers without a scan input" + (f": {', '.join(plain[:4])}" if plain else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF written at the end of the floorplan")
    parser.add_argument("--placed", required=True, help="DEF written after detailed placement")
    parser.add_argument("--tolerance", type=float, help="points of utilization (default: the settings' band)")
    parser.add_argument("--max-cell-area", type=float,
                        help="ceiling in um2 on the standard cells at the floorplan, scan flops counted, taps and macros not")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lefs = kit_lefs(settings)
    sizes = read_lef_sizes(lefs)
    faults = []

    def fail(message):
        print("  FAIL " + message)
        faults.append(message)

    fixed_die = [float(v) for v in settings["die_box"].split()]
    core = [float(v) for v in settings["core_box"].split()]
    keepout = [float(v) for v in settings["keepout_box"].split()]
    target = 100 * float(settings["utilization"])
    tolerance = args.tolerance if args.tolerance is not None else float(settings["utilization_tolerance"])

    print(f"check_floorplan: reading {args.floorplan}")
    floorplan = read_def(args.floorplan)
    die = floorplan["die"]
    print("check_floorplan: outline")
    print(f"  die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, fixed {fixed_die[2] - fixed_die[0]:.3f} x "
          f"{fixed_die[3] - fixed_die[1]:.3f} um")
    if any(abs(a - b) > 0.0005 for a, b in zip(die, fixed_die)):
        fail(f"the die {die} is not the fixed outline {fixed_die}")
    rows = floorplan["rows"]
    if not rows:
        fail("the floorplan has no rows")
    else:
        row_box = [min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
                   max(r[1] for r in rows) + 0.27]
        if any(abs(a - b) > 0.0005 for a, b in zip(row_box, core)):
            fail(f"the rows span {row_box}, not the fixed core {core}")
    inside = [max(core[0], keepout[0]), max(core[1], keepout[1]), min(core[2], keepout[2]), min(core[3], keepout[3])]
    keepout_in_core = max(0.0, inside[2] - inside[0]) * max(0.0, inside[3] - inside[1])
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Utilization at the floorplan, taps left out
    print("check_floorplan: utilization over the core less the keep-out")
    area = 0.0
    cell_area = 0.0
    for name, master, *_ in floorplan["components"]:
        if master not in sizes:
            fail(f"{name}: master {master} is in no LEF")
            continue
        width, height, kind = sizes[master]
        if "WELLTAP" not in kind:
            area += width * height
            if kind.startswith("CORE"):
                cell_area += width * height
    utilization = 100 * area / (core_area - keepout_in_core)
    print(f"  {utilization:.2f} % of {core_area - keepout_in_core:.1f} um2, band {target:.0f} +/- {tolerance:.0f} points")
    if abs(utilization - target) > tolerance:
        fail(f"utilization {utilization:.2f} % is not within {tolerance} points of {target:.0f} %")
    print(f"  standard cells {cell_area:.1f} um2, macros {area - cell_area:.1f} um2")
    if args.max_cell_area is not None:
        print(f"  ceiling on the standard cells {args.max_cell_area:.1f} um2")
        if cell_area > args.max_cell_area:
            fail(f"the standard cells take {cell_area:.1f} um2, over the ceiling of {args.max_cell_area:.1f} um2")

    print(f"check_floorplan: reading {args.placed}")
    placed = read_def(args.placed)
    if placed["die"] != die:
        fail("the placed die differs from the floorplan's")

    # Keep-out
    print("check_floorplan: keep-out")
    for name, master, x, y, orient in placed["components"]:
        if x is None:
            fail(f"cell {name} is not placed")
            continue
        width, height = sizes.get(master, (0.0, 0.0, ""))[:2]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        if overlaps([x, y, x + width, y + height], keepout):
            fail(f"cell {name} lies in the keep-out")
    for x1, y, x2 in placed["rows"]:
        if overlaps([x1, y, x2, y + 0.27], keepout):
            fail(f"a row at y {y:.3f} reaches into the keep-out")
            break
    if not any(covers(box, inside) for box in placed["placement_blockages"]):
        fail("no placement blockage covers the keep-out")
    routing_layers = [f"M{n}" for n in range(1, 10)]
    for layer in routing_layers:
        if not any(blocked == layer and covers(box, keepout) for blocked, box in placed["layer_blockages"]):
            fail(f"no routing blockage covers the keep-out on {layer}")

    # Pin sides
    print("check_floorplan: pin sides")
    sides = tcl_dict(settings["pin_sides"])
    for name, x, y, layer, use in placed["pins"]:
        if use in ("POWER", "GROUND"):
            continue
        base = name.split("[")[0]
        wanted = [side for side, patterns in sides.items() if any(fnmatch.fnmatchcase(base, p) for p in patterns)]
        edges = []
        if abs(x - die[0]) < 0.5:
            edges.append("left")
        if abs(x - die[2]) < 0.5:
            edges.append("right")
        if abs(y - die[1]) < 0.5:
            edges.append("bottom")
        if abs(y - die[3]) < 0.5:
            edges.append("top")
        if len(wanted) != 1:
            fail(f"pin {name} has no single side in the settings")
        elif wanted[0] not in edges:
            fail(f"pin {name} is on the {' '.join(edges) or 'inside'} edge, not the {wanted[0]}")
        if keepout[0] <= x <= keepout[2] and keepout[1] <= y <= keepout[3]:
            fail(f"pin {name} lies on the keep-out")
        if layer_number(layer) > 7:
            fail(f"pin {name} is on {layer}, above the signal layers")

    # Macros
    print("check_floorplan: macros")
    orientations = dict((k, v[0]) for k, v in tcl_dict(settings["macro_orientation"]).items())
    macros = [c for c in placed["components"] if c[1] == settings["macro_master"]]
    lanes = [int(m.group(1)) for m in (re.match(r"lane\[(\d+)\]", c[0]) for c in macros) if m]
    columns = (len(lanes) + 1) // 2
    if not macros:
        fail("no macro is placed")
    for name, master, x, y, orient in macros:
        width, height = sizes[master][:2]
        if x is None:
            fail(f"macro {name} is not placed")
            continue
        lane = re.match(r"lane\[(\d+)\]", name)
        if lane:
            row = "north" if int(lane.group(1)) < columns else "south"
        elif name.startswith("symbol_delay"):
            row = "east"
        else:
            fail(f"macro {name} has no place in the floorplan")
            continue
        if DEF_ORIENT.get(orient) != orientations[row]:
            fail(f"macro {name} is {DEF_ORIENT.get(orient, orient)}, the {row} row wants {orientations[row]}")
        if not covers(core, [x, y, x + width, y + height]):
            fail(f"macro {name} lies outside the core")
        if overlaps([x, y, x + width, y + height], keepout):
            fail(f"macro {name} lies in the keep-out")
    print(f"  {len(macros)} macros, {len(lanes)} window banks in {columns} columns")

    # Routing layers
    print("check_floorplan: routing layers")
    top = settings["signal_layers"].split("-")[1]
    top_clock = settings["clock_layers"].split("-")[1]
    for layer in (top, top_clock):
        if layer_number(layer) > 7:
            fail(f"the settings route signals up to {layer}")
    for layer in placed["signal_layers"]:
        if layer_number(layer) > 7:
            fail(f"a signal net is routed on {layer}")
    if "M9" not in placed["special_layers"]:
        fail("the supply grid has no M9 straps")

    # Scan chains
    print("check_floorplan: scan chains")
    check_chains(placed, read_lef_pins(lefs), settings, fail)

    if faults:
        print(f"check_floorplan: {len(faults)} faults")
        sys.exit(1)
    print("check_floorplan: pass")


if __name__ == "__main__":
    main()

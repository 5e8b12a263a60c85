#!/usr/bin/env python3
"""Scan shift simulation"""
import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "scan_shift_tb.sv"
BENCH_TOP = "scan_shift_tb"
MACRO_MODELS = [ROOT / "sim" / "fakeregfile_32x46.sv"]
KIT_MODELS = "platforms/asap7/verilog/stdcell"
KIT_FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
]
KIT_SUFFIX = "_ASAP7_75t_R"
VT_SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
ASSIGN = "assign"

# Clock-to-output delay of every register, in ns
# The cell models have no delay once specify blocks are off. Without this one, an event-driven simulator
# can let a flop behind a deeper clock branch take its neighbour's new output in the same time step.
CLOCK_TO_OUTPUT_NS = 0.02


def say(text):
    print(f"scan: {text}", flush=True)


def fail(text):
    raise SystemExit(f"scan: {text}")


def declared_pins(body):
    # Collect the directions of a module's ports, in either header style
    pins = {}
    keyword = r"(?!input\b|output\b|inout\b)"
    pattern = re.compile(
        r"\b(input|output|inout)\b\s*(?:wire\s+|reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?"
        rf"({keyword}[A-Za-z_]\w*(?:\s*,\s*{keyword}[A-Za-z_]\w*)*)")
    for direction, names in pattern.findall(body):
        for name in re.split(r"\s*,\s*", names):
            if name not in ("logic", "wire", "reg"):
                pins[name] = direction
    return pins


def read_models(paths):
    # Map each model to its pins and, for single-input cells, the function
    models = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            name, body = match.groups()
            pins = declared_pins(body)
            inputs = [pin for pin, direction in pins.items() if direction == "input"]
            outputs = [pin for pin, direction in pins.items() if direction == "output"]
            function = None
            if len(inputs) == 1 and len(outputs) == 1:
                if re.search(rf"\bbuf\s*\(\s*{outputs[0]}\s*,\s*{inputs[0]}\s*\)", body):
                    function = "buffer"
                elif re.search(rf"\bnot\s*\(\s*{outputs[0]}\s*,\s*{inputs[0]}\s*\)", body):
                    function = "inverter"
            models[name] = {"pins": pins, "function": function}
    models[ASSIGN] = {"pins": {"Y": "output", "A": "input"}, "function": "buffer"}
    return models


class Netlist:
    def __init__(self, path):
        self.text = Path(path).read_text()
        header = re.search(r"^\s*module\s+(\w+)\s*\((.*?)\);", self.text, re.S | re.M)
        if header is None:
            fail(f"no module in {path}")
        self.top = header.group(1)

        # Expand the port declarations to bits
        self.ports = {}
        for direction, width, names in re.findall(
                r"^\s*(input|output)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", self.text, re.M):
            for name in re.split(r"\s*,\s*", names.strip()):
                if width:
                    high, low = (int(value) for value in re.findall(r"\d+", width))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction

        # Read every instance with its pin connections, and each assign as a buffer
        self.instances = {}
        instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)")
        for match in instance.finditer(self.text, header.end()):
            master, name, pins = match.groups()
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            self.instances[name] = {
                "master": master,
                "pins": {pin: net for pin, net in connection.findall(pins) if net},
                "span": match.span(3),
            }
        assign = re.compile(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;", re.M)
        for target, source in assign.findall(self.text):
            self.instances[f"assign {target}"] = {"master": ASSIGN, "pins": {"Y": target, "A": source}, "span": None}


class Design:
    def __init__(self, netlist, models):
        self.netlist = netlist
        self.models = models
        self.drivers = {}
        self.loads = defaultdict(list)
        self.port_loads = defaultdict(list)

        # Index drivers and loads of every net
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port)
            else:
                self.port_loads[port].append(port)
        missing = set()
        self.physical = set()
        for name, instance in netlist.instances.items():
            model = self.model(instance["master"])
            if model is None and not instance["pins"]:
                self.physical.add(instance["master"])
                continue
            if model is None:
                missing.add(instance["master"])
                continue
            for pin, net in instance["pins"].items():
                direction = model["pins"].get(pin)
                if direction == "output":
                    self.drivers[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
        if missing:
            fail(f"no model for {', '.join(sorted(missing))}")

    def model(self, master):
        if master in self.models:
            return self.models[master]
        match = VT_SUFFIX.match(master)
        if match:
            return self.models.get(match.group(1) + KIT_SUFFIX)
        return None

    def model_pins(self, name):
        model = self.model(self.netlist.instances[name]["master"])
        return model["pins"] if model else {}

    def function(self, name):
        return self.model(self.netlist.instances[name]["master"])["function"]

    def is_scan_flop(self, name):
        pins = self.model_pins(name)
        return "SI" in pins and "SE" in pins and "CLK" in pins

    def is_register(self, name):
        pins = self.model_pins(name)
        return "CLK" in pins and "GCLK" not in pins and ("Q" in pins or "QN" in pins)

    def output_pin(self, name):
        pins = self.netlist.instances[name]["pins"]
        for pin in ("QN", "Q"):
            if pin in pins:
                return pin
        return None

    def reach(self, net, parity):
        # Follow a net through buffers and inverters to the scan inputs and output ports that it reaches
        targets = []
        pending = [(net, parity, 0, 0)]
        seen = set()
        while pending:
            net, parity, buffers, inverters = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.port_loads.get(net, []):
                if port.startswith("scan_out["):
                    targets.append(("port", port, parity, buffers, inverters))
            for name, pin in self.loads.get(net, []):
                function = self.function(name)
                if function in ("buffer", "inverter"):
                    pins = self.netlist.instances[name]["pins"]
                    output = next((n for p, n in pins.items() if p != pin), None)
                    if output is not None:
                        inverting = function == "inverter"
                        pending.append((output, parity ^ inverting, buffers + (not inverting), inverters + inverting))
                elif pin == "SI" and self.is_scan_flop(name):
                    targets.append(("flop", name, parity, buffers, inverters))
        return targets

    def clock_root(self, net):
        # Walk back from a clock pin through buffers, inverters and clock gates to a port
        for _ in range(200):
            driver = self.drivers.get(net)
            if driver is None:
                return None
            name, pin = driver
            if name == "port":
                return pin
            instance = self.netlist.instances[name]
            pins = self.model(instance["master"])["pins"]
            if self.function(name) in ("buffer", "inverter"):
                net = next(n for p, n in instance["pins"].items() if pins.get(p) == "input")
            elif pin == "GCLK" and "CLK" in instance["pins"]:
                net = instance["pins"]["CLK"]
            else:
                return None
        return None

    def first_stage(self, name, clocks):
        # A first stage takes its data straight from a register of another clock
        source = self.source_register(self.netlist.instances[name]["pins"].get("D", ""))
        return source is not None and clocks.get(source) not in (None, clocks.get(name))

    def source_register(self, net):
        # Find the register behind a data pin, through buffers and inverters only
        for _ in range(200):
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "port":
                return None
            name = driver[0]
            if self.function(name) in ("buffer", "inverter"):
                instance = self.netlist.instances[name]
                pins = self.model(instance["master"])["pins"]
                net = next(n for p, n in instance["pins"].items() if pins.get(p) == "input")
            elif self.is_register(name):
                return name
            else:
                return None
        return None


def trace_chain(design, index):
    # Walk one chain from scan_in through each flop's SI and output to scan_out
    chain = {"index": index, "flops": [], "parity": 0, "buffers": 0, "inverters": 0, "faults": []}
    start = f"scan_in[{index}]"
    if start not in design.netlist.ports:
        chain["faults"].append(f"no port {start}")
        return chain
    net = start
    parity = 0
    visited = set()
    while True:
        targets = design.reach(net, parity)
        if not targets:
            last = chain["flops"][-1] if chain["flops"] else start
            chain["faults"].append(f"stops after {last}: its output reaches no scan input or scan output")
            return chain
        if len(targets) > 1:
            names = ", ".join(target[1] for target in targets[:4])
            chain["faults"].append(f"forks after {len(chain['flops'])} flops into {names}")
            return chain
        kind, name, parity, buffers, inverters = targets[0]
        chain["buffers"] += buffers
        chain["inverters"] += inverters
        if kind == "port":
            if name != f"scan_out[{index}]":
                chain["faults"].append(f"ends on {name}")
            chain["parity"] = parity
            return chain
        if name in visited:
            chain["faults"].append(f"loops back to {name}")
            return chain
        visited.add(name)
        chain["flops"].append(name)
        pin = design.output_pin(name)
        net = design.netlist.instances[name]["pins"].get(pin) if pin else None
        if net is None:
            chain["faults"].append(f"{name} has no output net")
            return chain
        if pin == "QN":
            parity ^= 1


def check_chain(design, chain, clocks):
    # Judge the clocks of a traced chain and its last stage
    domains = defaultdict(int)
    for name in chain["flops"]:
        domains[clocks[name]] += 1
    chain["clocks"] = dict(domains)
    if len(domains) > 1:
        mixed = ", ".join(f"{count} on {clock}" for clock, count in sorted(domains.items(), key=str))
        chain["faults"].append(f"mixes clocks ({mixed})")
    if None in domains:
        chain["faults"].append(f"{domains[None]} flops with no clock port")
    if chain["flops"] and design.first_stage(chain["flops"][-1], clocks):
        chain["faults"].append(f"ends on {chain['flops'][-1]}, the first stage of a synchronizer")


def damage(netlist, chains, kind, path):
    # Write a copy of the netlist with one fault in the middle of the first whole chain
    chain = next((c for c in chains if len(c["flops"]) >= 3 and not c["faults"]), None)
    if chain is None:
        fail("no whole chain to damage")
    position = len(chain["flops"]) // 2
    victim = chain["flops"][position]
    instance = netlist.instances[victim]
    start, end = instance["span"]
    pins = netlist.text[start:end]
    if kind == "si":
        pins = re.sub(r"\.SI\(\s*(\\\S+|[^()\s]+)\s*\)", ".SI(1'b0)", pins)
        note = f"{victim} on chain {chain['index']} has its scan input cut and tied low"
    else:
        pins = re.sub(r"\.SE\(\s*(\\\S+|[^()\s]+)\s*\)", ".SE(1'b0)", pins)
        note = f"{victim} on chain {chain['index']} has its scan enable tied low"
    Path(path).write_text(netlist.text[:start] + pins + netlist.text[end:])
    return note


def write_cells(design, path):
    # Wrap the kit's models under the threshold-voltage names that the netlist uses
    # The kit ships only the RVT models, and the other flavours have the same function. Registers get
    # their output delay here, so one taken from the kit unwrapped is refused.
    masters = sorted({instance["master"] for instance in design.netlist.instances.values()})
    parts = ["`timescale 1ns/10ps\n"]
    wrapped = 0
    for master in masters:
        if master in design.physical:
            parts.append(f"module {master};\nendmodule\n")
            continue
        model = design.model(master)
        pins = model["pins"]
        register = "CLK" in pins and "GCLK" not in pins
        if master in design.models or master == ASSIGN:
            if register and master.endswith(KIT_SUFFIX):
                fail(f"{master} is a register straight from the kit, with no output delay")
            continue
        base = VT_SUFFIX.match(master).group(1) + KIT_SUFFIX
        lines = [f"module {master} ({', '.join(pins)});"]
        connections = []
        for port, direction in pins.items():
            lines.append(f"  {direction} {port};")
            if direction == "output" and register:
                lines.append(f"  wire {port}_cell;")
                lines.append(f"  assign #({CLOCK_TO_OUTPUT_NS}) {port} = {port}_cell;")
                connections.append(f".{port}({port}_cell)")
            else:
                connections.append(f".{port}({port})")
        lines.append(f"  {base} kit_model ({', '.join(connections)});")
        lines.append("endmodule\n")
        parts.append("\n".join(lines))
        wrapped += 1
    Path(path).write_text("\n".join(parts))
    return wrapped


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--out", default="build/scan/run", help="build folder")
    parser.add_argument("--simulator", default="", help="simulator command, with {files} and {top}")
    parser.add_argument("--break", dest="damage", choices=["si", "enable"],
                        help="damage a copy of the netlist first, to see the check fail")
    parser.add_argument("--extra-bits", type=int, default=256, help="bits shifted beyond the longest chain")
    options = parser.parse_args()
    started = time.time()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, so the cell models cannot be found")
    kit_files = [Path(flow_home) / KIT_MODELS / name for name in KIT_FILES]
    for path in kit_files + MACRO_MODELS + [BENCH, Path(options.netlist)]:
        if not path.is_file():
            fail(f"missing {path}")
    if not options.simulator:
        fail("no simulator command given")
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)

    # Read the models and the netlist
    say(f"reading the cell models in {kit_files[0].parent}")
    models = read_models(kit_files + MACRO_MODELS)
    say(f"reading {options.netlist}")
    netlist = Netlist(options.netlist)
    netlist_path = Path(options.netlist)
    chain_count = sum(1 for port in netlist.ports if port.startswith("scan_in["))
    if chain_count == 0:
        fail(f"{netlist.top} has no scan_in port")

    # Damage a copy when asked, and read that copy instead
    if options.damage:
        design = Design(netlist, models)
        good = [trace_chain(design, index) for index in range(chain_count)]
        netlist_path = out / f"broken_{options.damage}.v"
        say(f"damaging a copy ({options.damage}): {damage(netlist, good, options.damage, netlist_path)}")
        netlist = Netlist(netlist_path)
    design = Design(netlist, models)
    scan_flops = [name for name in netlist.instances if design.is_scan_flop(name)]
    say(f"{len(netlist.instances)} instances, {len(scan_flops)} scan flops and {chain_count} chains in {netlist.top}")

    # Trace every chain and sort its flops by clock
    registers = [name for name in netlist.instances if design.is_register(name)]
    clocks = {name: design.clock_root(netlist.instances[name]["pins"].get("CLK", "")) for name in registers}
    chains = [trace_chain(design, index) for index in range(chain_count)]
    for chain in chains:
        check_chain(design, chain, clocks)
    first_stages = [name for name in registers if design.first_stage(name, clocks)]
    say(f"{len(first_stages)} synchronizer first stages")
    on_chain = {name for chain in chains for name in chain["flops"]}
    for chain in chains:
        clock = "/".join(sorted(str(c) for c in chain["clocks"])) or "no clock"
        polarity = "inverting" if chain["parity"] else "non-inverting"
        say(f"chain {chain['index']} on {clock}: {len(chain['flops'])} flops, {polarity}, "
            f"{chain['buffers']} buffers and {chain['inverters']} inverters between stages")
        for fault in chain["faults"]:
            say(f"chain {chain['index']} fault: {fault}")

    # List flops that no chain holds
    off_chain = [name for name in scan_flops if name not in on_chain]
    plain = [name for name in registers if not design.is_scan_flop(name)]
    for name in plain:
        say(f"not scanned: {name} ({netlist.instances[name]['master']}, on {clocks[name]})")
    for name in off_chain[:10]:
        say(f"scan flop on no chain: {name} (on {clocks.get(name)})")
    if off_chain:
        say(f"{len(off_chain)} scan flops are on no chain")

    # Write the model wrappers, the file list and the chain arguments
    cells_path = out / "cells_vt.v"
    wrapped = write_cells(design, cells_path)
    say(f"{wrapped} cell names wrapped for other threshold voltages in {cells_path}")
    files = [str(path) for path in kit_files] + [str(cells_path)] + [str(path) for path in MACRO_MODELS]
    files += [str(netlist_path.resolve()), str(BENCH)]
    runnable = [chain for chain in chains if not chain["faults"] and chain["flops"]]
    arguments = []
    for chain in runnable:
        arguments.append(f"+length{chain['index']}={len(chain['flops'])}")
        arguments.append(f"+invert{chain['index']}={chain['parity']}")
    arguments.append(f"+extra_bits={options.extra_bits}")
    files_path = out / "files.f"
    files_path.write_text("\n".join(files + arguments) + "\n")

    # Run the simulation and pass its progress through
    log_path = out / "sim.log"
    command = options.simulator.format(files=shlex.quote(str(files_path)), top=BENCH_TOP)
    say(f"simulating {len(runnable)} chains, log in {log_path}")
    results = {}
    simulated = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith("scan:"):
                print(line.rstrip(), flush=True)
                match = re.match(r"scan: chain (\d+) (PASS|FAIL)", line)
                if match:
                    results[int(match.group(1))] = match.group(2)
            elif line.startswith(("ERROR", "Error", "error")):
                print(f"scan: simulator: {line.rstrip()}", flush=True)
        status = process.wait()
    say(f"simulation took {time.time() - simulated:.0f} s, exit status {status}")

    # Give each chain its verdict
    failed = bool(off_chain)
    for chain in chains:
        index = chain["index"]
        if chain["faults"]:
            verdict = "FAIL (" + "; ".join(chain["faults"]) + ")"
        elif results.get(index) == "PASS":
            verdict = "PASS"
        elif index in results:
            verdict = "FAIL (pattern lost in simulation)"
        else:
            verdict = "FAIL (no result from the simulation)"
        failed |= verdict != "PASS"
        print(f"scan_shift: chain {index} {verdict}", flush=True)
    if status != 0 and not failed:
        failed = True
        say(f"the simulator ended with status {status}")
    if off_chain:
        print(f"scan_shift: {len(off_chain)} scan flops on no chain FAIL", flush=True)
    print(f"scan_shift: {'FAIL' if failed else 'PASS'} in {time.time() - started:.0f} s", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print(stop.code, flush=True)
            print("scan_shift: FAIL, the check could not run", flush=True)
            sys.exit(1)
        raise

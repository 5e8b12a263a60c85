#!/usr/bin/env python3
"""Scan chain damage"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
import check_floorplan


def say(text):
    print(f"break_chains: {text}", flush=True)


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


class Edits:
    """Moves of cell pins between nets in the text of a DEF."""

    def __init__(self, text):
        self.text = text
        start = re.search(r"^NETS \d+ ;", text, re.M)
        if not start:
            sys.exit("break_chains: the DEF has no NETS section")
        self.start = start.end()

    def head(self, net):
        # Span of a net's name and connections, before its first property
        pattern = re.compile(r"^\s*- " + re.escape(escaped(net)) + r"(?=\s)", re.M)
        match = pattern.search(self.text, self.start)
        if not match:
            sys.exit(f"break_chains: net {net} is not in the DEF")
        end = re.compile(r"[+;]").search(self.text, match.end()).start()
        return match.end(), end

    def move(self, pin, source, target):
        inst, name = pin
        connection = f"( {inst if inst == 'PIN' else escaped(inst)} {name} )"
        begin, end = self.head(source)
        found = self.text.find(" " + connection, begin, end)
        if found < 0:
            sys.exit(f"break_chains: {inst} {name} is not on net {source}")
        self.text = self.text[:found] + self.text[found + 1 + len(connection):]
        if target is not None:
            begin, _ = self.head(target)
            self.text = self.text[:begin] + " " + connection + self.text[begin:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed", help="DEF with stitched scan chains")
    parser.add_argument("out", help="damaged copy")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--fault", required=True, choices=["balance", "cut", "fork", "loop", "clock", "synchronizer"])
    args = parser.parse_args()

    settings = check_floorplan.read_settings(args.settings)
    say(f"reading {args.placed}")
    design = check_floorplan.read_def(args.placed)
    netlist = check_floorplan.Netlist(design, check_floorplan.read_lef_pins(check_floorplan.kit_lefs(settings)))

    # Trace the chains as they are
    core_count = int(settings["scan_chains_core"])
    fabric = int(settings["scan_chain_fabric"])
    on_chain = {}
    chains = {}
    for index in list(range(core_count)) + [fabric]:
        chains[index] = check_floorplan.trace_chain(netlist, index, on_chain)
        if chains[index]["faults"]:
            sys.exit(f"break_chains: the input is already damaged: {chains[index]['faults'][0]}")
        say(f"chain {index} holds {len(chains[index]['flops'])} flops")

    edits = Edits(open(args.placed).read())

    def move_flop(chain, position, target, after):
        # Take a flop out of its chain and put it behind another one
        flop = chains[chain]["flops"][position]
        entry = chains[chain]["entries"][position]
        previous = netlist.net_of[entry]
        output = netlist.output(flop)
        anchor = chains[target]["flops"][after]
        anchor_output = netlist.output(anchor)
        edits.move(chains[chain]["entries"][position + 1], output, previous)
        edits.move(entry, previous, anchor_output)
        edits.move(chains[target]["entries"][after + 1], anchor_output, output)
        say(f"moved {flop} from position {position} of chain {chain} behind {anchor} in chain {target}")

    # Apply the damage
    # Moving a flop between two chains of equal length leaves balanced chains two flops apart.
    if args.fault == "balance":
        by_length = {}
        for index in range(core_count):
            by_length.setdefault(len(chains[index]["flops"]), []).append(index)
        pair = max(by_length.values(), key=len)
        if len(pair) < 2:
            sys.exit("break_chains: no two core chains have the same length")
        source, target = pair[:2]
        move_flop(source, len(chains[source]["flops"]) // 2, target, len(chains[target]["flops"]) // 2)
    elif args.fault == "cut":
        position = len(chains[0]["flops"]) // 2
        entry = chains[0]["entries"][position]
        edits.move(entry, netlist.net_of[entry], None)
        say(f"cut the scan input of {chains[0]['flops'][position]} in chain 0")
    elif args.fault == "fork":
        position = len(chains[1]["flops"]) // 2
        entry = chains[1]["entries"][position]
        anchor = chains[0]["flops"][len(chains[0]["flops"]) // 2]
        edits.move(entry, netlist.net_of[entry], netlist.output(anchor))
        say(f"moved the scan input of {chains[1]['flops'][position]} in chain 1 behind {anchor} in chain 0")
    elif args.fault == "loop":
        # Close five flops of chain 0 into a ring and let the chain pass by it
        first = len(chains[0]["flops"]) // 2
        last = first + 4
        previous = netlist.net_of[chains[0]["entries"][first]]
        closing = netlist.output(chains[0]["flops"][last])
        edits.move(chains[0]["entries"][first], previous, closing)
        edits.move(chains[0]["entries"][last + 1], closing, previous)
        say(f"closed positions {first} to {last} of chain 0 into a loop")
    elif args.fault == "clock":
        move_flop(fabric, len(chains[fabric]["flops"]) // 2, 0, len(chains[0]["flops"]) // 2)
    else:
        first_stages = [flop for flop in on_chain
                        if (source := netlist.source_register(flop))
                        and netlist.clock(source) != netlist.clock(flop)]
        if not first_stages:
            sys.exit("break_chains: no synchronizer first stage is on a chain")
        flop = sorted(first_stages)[0]
        chain = on_chain[flop]
        move_flop(chain, chains[chain]["flops"].index(flop), chain, len(chains[chain]["flops"]) - 1)

    with open(args.out, "w") as out:
        out.write(edits.text)
    say(f"wrote {args.out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Put the scan restitch fault of the grade's first layout back into a copy of a clock tree netlist.

Run fast1 (runs record "The 1.125 GHz grade", section "First layout") failed because the scan reorder
moved the input of a repair inverter that fed both a chain's scan_out and the derotation: the function
then read the chain's new last flop. This script finds, on the way from each scan_out port back to its
chain's last flop, the first buffer or inverter whose output also feeds another pin, and moves that
cell's input to the output of the flop before the last one in the chain, as such a restitch would. It
stops with an error if no chain has such a shared cell, since the bad input could then not be made. The
moved cell's name goes to OUT.cell.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


def read_cells(text):
    cells = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        if pins:
            cells[name] = (master, pins, match.start(3), match.end(3))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()
    text = open(args.netlist).read()
    cells = read_cells(text)
    driver = {}
    loads = {}
    for name, (master, pins, _, _) in cells.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    for index in range(8):
        net = f"scan_out[{index}]"
        path = []
        while net in driver:
            name, _ = driver[net]
            master = cells[name][0]
            if not re.match(r"(BUF|INV)", master):
                break
            path.append(name)
            net = cells[name][1]["A"]
        if net not in driver:
            continue
        last_flop = driver[net][0]
        before = cells[last_flop][1].get("SI")
        if before is None or before not in driver:
            continue
        for name in path:
            output = cells[name][1]["Y"]
            if len(loads.get(output, [])) > 1:
                start, end = cells[name][2], cells[name][3]
                body = text[start:end]
                old = cells[name][1]["A"]
                new_body, count = re.subn(r"\.A\(\s*" + re.escape(old) + r"\s*\)", f".A({before})", body)
                if count != 1:
                    sys.exit(f"restitch_fault: cannot rewrite the input of {name}")
                open(args.out, "w").write(text[:start] + new_body + text[end:])
                open(args.out + ".cell", "w").write(name + "\n")
                print(f"restitch_fault: scan_out[{index}]: {master_of(cells, name)} {name} now reads {before} "
                      f"(was {old}, the output of {last_flop}); its output {output} feeds "
                      f"{len(loads[output])} pins")
                return
    sys.exit("restitch_fault: no chain's scan_out shares a buffer or inverter with the function")


def master_of(cells, name):
    return cells[name][0]


if __name__ == "__main__":
    main()

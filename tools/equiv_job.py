#!/usr/bin/env python3
"""Write an equivalence job: the RTL against a netlist, or one netlist of the flow against the one before it.

With --netlists the golden is the earlier netlist and the registers are paired one to one by name, since
the layout stages rename no register; with the RTL as golden the registers are free and the synthesis
stages guide the search.
"""

import argparse


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlists", action="store_true", help="golden in/golden.v, candidate in/candidate.v")
    parser.add_argument("job")
    parser.add_argument("top")
    parser.add_argument("budget")
    parser.add_argument("threads")
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()
    if args.netlists:
        head = [
            "input_paths: ['in/golden.v', 'in/candidate.v']",
            f"verilog_design1_top: {args.top}",
            f"verilog_design2_top: {args.top}",
            "liberty_files: [" + ", ".join(f"'{lib}'" for lib in args.libs) + "]",
            "registers: paired",
        ]
        tail = []
    else:
        head = [
            "input_paths:",
            "  - ['in/ref.v', 'in/ref.v.boxes']",
            "  - ['in/net.v', 'in/ref.v.boxes']",
            f"verilog_design1_top: {args.top}",
            f"verilog_design2_top: {args.top}",
            "liberty_files: [" + ", ".join(f"'{lib}'" for lib in args.libs) + "]",
            "mode: replace",
            "golden_x: free",
            "coarse_cells: true",
        ]
        tail = ["hints: ['in/stages']"]
    lines = head + [
        "clock: [clk, hclk]",
        "control_rule: off",
        "constants: {scan_en: 0}",
    ] + tail + [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: report.json",
        "log_file: equiv.log",
    ]
    with open(args.job, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"equiv: wrote {args.job}")


if __name__ == "__main__":
    main()

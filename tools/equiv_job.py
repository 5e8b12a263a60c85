#!/usr/bin/env python3
"""Write the equivalence job for the placed netlist."""

import sys


def main():
    job, top, budget, threads, *libs = sys.argv[1:]
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: {top}",
        f"verilog_design2_top: {top}",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [clk, hclk]",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        f"threads: {threads}",
        f"budget_wall_s: {budget}",
        "report_json: report.json",
        "log_file: equiv.log",
    ]
    with open(job, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"equiv: wrote {job}")


if __name__ == "__main__":
    main()

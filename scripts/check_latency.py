#!/usr/bin/env python3
"""Loop latency check"""
import argparse
import json
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from cpr_model import Model  # noqa: E402

LIMIT_CYCLES = 40
# The mixer takes the block three registers behind the input register, and
# the new word acts at the accumulator step one block after it reaches the NCO.
MIXER_OFFSET = 3
LOOP_RUNS = ("run/test=pullin_pos", "run/test=pullin_neg")


def rtl_phases():
    text = (ROOT / "rtl" / "pincer_cpr.sv").read_text()
    match = re.search(r"parameter\s+int\s+PHASES\s*=\s*(\d+)", text)
    if match is None:
        raise SystemExit("check_latency: no PHASES parameter in rtl/pincer_cpr.sv")
    return int(match.group(1))


def bench_passed(report_path):
    # The model's loop delay holds for the RTL only where the closed-loop runs match it bit for bit
    report = json.loads(pathlib.Path(report_path).read_text())
    bench = report["checks"].get("bench")
    if bench is None:
        raise SystemExit(f"check_latency: {report_path} has no bench check")
    status = {item["name"]: item["status"] for item in bench["items"]}
    missing = [name for name in LOOP_RUNS if status.get(name) != "pass"]
    return missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of a sign-off run that includes the bench")
    parser.add_argument("--word-delay", type=int, help="override the model's loop delay (to test this check)")
    args = parser.parse_args()

    phases = rtl_phases()
    model = Model(phases=phases)
    word_delay = model.word_delay if args.word_delay is None else args.word_delay
    latency = MIXER_OFFSET + word_delay + 1
    print(f"check_latency: PHASES {phases}, word delay {word_delay} blocks, latency {latency} cycles (limit {LIMIT_CYCLES})")

    missing = bench_passed(args.report)
    if missing:
        print(f"check_latency: FAIL, closed-loop runs not passed: {', '.join(missing)}")
        return 1
    if latency > LIMIT_CYCLES:
        print("check_latency: FAIL")
        return 1
    print("check_latency: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

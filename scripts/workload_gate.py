#!/usr/bin/env python3
"""The chip bench's sustained workload on the chip's final netlist."""

import argparse
import json
import os
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_sim import (ROOT, build, build_root_default, command_text, default_paths, run,  # noqa: E402
                      write_summary)
from scan_shift import NetlistError  # noqa: E402

DESIGN = ROOT / "designs" / "chinook_acq.json"
CASES = "tests/cases/chip"
RUN_SECONDS = 7200

# Chinook-ACQ specification, sections Record latency and Window interval
LATENCY_LIMIT = 43
INTERVAL_LIMIT = 16.0


def bench_setup():
    """The chip bench's own files and defines, as the design description lists them."""
    try:
        bench = json.loads(DESIGN.read_text())["bench"]
        files = bench["files"]
    except (OSError, KeyError, ValueError) as error:
        raise NetlistError(f"{DESIGN}: no bench file list ({error})")
    return [ROOT / name for name in files], bench.get("defines", [])


def simulate(executable, work, name, extra):
    command = [str(executable), "+test=workload", f"+cases={CASES}", *extra]
    started = time.time()
    # A failing bench stops the simulation with an error status after its verdict, which the
    # caller judges.
    output = run(command, "simulation", RUN_SECONDS, work / f"run_{name}.log", statuses=(0, 1))
    seconds = time.time() - started

    figures = {}
    verdict = None
    scenario = None
    errors = []
    for line in output.splitlines():
        line = line.strip()
        match = re.fullmatch(r"FIGURE (\w+) ([\d.]+)", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
        elif line.startswith("scenario workload:"):
            scenario = line
        elif line == "BENCH PASS" or line.startswith("BENCH FAIL"):
            verdict = line
        elif line.startswith("ERROR ") or line.startswith("SRAM FAULT "):
            errors.append(line)
    return figures, verdict, scenario, errors, seconds, command


def judge(figures, verdict):
    problems = []
    if verdict != "BENCH PASS":
        problems.append(f"bench verdict: {verdict or 'none printed'}")
    interval = figures.get("window_interval_cycles")
    latency = figures.get("record_latency_cycles")
    if interval is None or latency is None:
        problems.append("the bench printed no window interval or record latency")
    else:
        if interval > INTERVAL_LIMIT:
            problems.append(f"window interval {interval:.2f} cycles, above {INTERVAL_LIMIT:.0f}")
        if latency > LATENCY_LIMIT:
            problems.append(f"record latency {latency:.0f} cycles, above {LATENCY_LIMIT}")
    return problems


def main():
    os.chdir(ROOT)
    build_root = build_root_default()
    chip, engine = default_paths(build_root)
    parser = argparse.ArgumentParser(description="Sustained workload on the chip's final netlist.")
    parser.add_argument("--chip", type=Path, default=chip, help="chinook_acq netlist")
    parser.add_argument("--engine", type=Path, default=engine, help="fit_engine netlist")
    parser.add_argument("--work", type=Path, default=build_root / "gate" / "workload")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--bench", type=Path, nargs="+", help="bench files in place of the design description's")
    parser.add_argument("--record", action="store_true", help="copy the summary to runs/handoff/")
    parser.add_argument("--self-test", action="store_true",
                        help="run with a stuck bit in the histogram macro u_hist_a_0, which must fail")
    arguments = parser.parse_args()
    command_line = command_text("scripts/workload_gate.py", sys.argv[1:])

    started = time.time()
    try:
        benches, defines = bench_setup()
        benches = arguments.bench or benches
        executable, _ = build(benches, "chinook_acq_tb", arguments.chip, arguments.engine, arguments.work,
                              arguments.threads, defines)
        built = time.time() - started
        if arguments.self_test:
            figures, verdict, _, errors, seconds, _ = simulate(executable, arguments.work, "self_test",
                                                              ["+sram_fault=u_hist_a_0"])
            problems = judge(figures, verdict)
            for line in errors[:10]:
                print(line)
            caught = bool(problems) and (verdict or "").startswith("BENCH FAIL") \
                and any(line.startswith("SRAM FAULT") for line in errors)
            print(f"workload self-test {'PASS' if caught else 'FAIL'}: a stuck histogram bit "
                  f"{'failed' if caught else 'did not fail'} the run ({verdict}) in {seconds:.0f} s")
            return 0 if caught else 1
        figures, verdict, scenario, errors, seconds, _ = simulate(executable, arguments.work, "workload", [])
    except NetlistError as error:
        print(f"workload FAIL: {error}")
        return 1

    problems = judge(figures, verdict)
    passed = not problems
    interval = figures.get("window_interval_cycles")
    latency = figures.get("record_latency_cycles")
    lines = [
        "Sustained workload on the final netlist",
        "",
        f"netlists: {arguments.chip} {arguments.engine}",
        f"bench: {' '.join(map(str, benches))}",
        f"{scenario or 'scenario line missing'}",
        "",
        f"{'figure':<24} {'value':>8} {'target':>8}",
        f"{'window_interval_cycles':<24} {'-' if interval is None else f'{interval:.2f}':>8} {'<= 16':>8}",
        f"{'record_latency_cycles':<24} {'-' if latency is None else f'{latency:.0f}':>8} {'<= 43':>8}",
        "",
        f"verdict: {verdict or 'none'}",
        *errors[:10],
        *problems,
        f"build {built:.0f} s, simulation {seconds:.0f} s",
        f"result: {'PASS' if passed else 'FAIL'}",
        f"command: {command_line}",
    ]
    for line in lines:
        print(line)
    write_summary(arguments.work / "workload_summary.txt", lines, arguments.record)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

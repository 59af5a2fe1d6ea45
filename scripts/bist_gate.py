#!/usr/bin/env python3
"""Memory BIST at 117.5 MHz on the chip's final netlist, clean and with a fault in each macro."""

import argparse
import os
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_sim import (FAULT_BIT, FAULT_WORD, ROOT, build, build_root_default, command_text,  # noqa: E402
                      default_paths, run, write_summary)
from scan_shift import NetlistError  # noqa: E402

BENCH = ROOT / "tb" / "gate" / "bist_gate_tb.sv"
RUN_SECONDS = 1800

# Chinook-ACQ interface, section Memory BIST
CYCLE_LIMIT = 12000

# BIST_STATUS bits 9:0, one per macro
MACROS = ["u_hist_a_0", "u_hist_a_1", "u_hist_a_2", "u_hist_a_3",
          "u_hist_b_0", "u_hist_b_1", "u_hist_b_2", "u_hist_b_3",
          "u_tpl_0", "u_tpl_1"]


class Result:
    def __init__(self, name, fault):
        self.name = name
        self.fault = fault
        self.status = None
        self.cycles = None
        self.elapsed = None
        self.faulty = []
        self.irq_cleared = None
        self.problems = []
        self.seconds = 0.0

    @property
    def flagged(self):
        return [] if self.status is None else [MACROS[bit] for bit in range(len(MACROS)) if self.status >> bit & 1]

    @property
    def passed(self):
        return not self.problems


def simulate(executable, fault, work):
    name = fault or "clean"
    result = Result(name, fault)
    command = [str(executable)]
    if fault:
        command.append(f"+sram_fault={fault}")
    started = time.time()
    try:
        output = run(command, "simulation", RUN_SECONDS, work / f"run_{name}.log")
    except NetlistError as error:
        result.problems.append(str(error).splitlines()[0])
        return result
    result.seconds = time.time() - started

    done = False
    for line in output.splitlines():
        line = line.strip()
        words = line.split()
        if not words:
            continue
        if re.fullmatch(r"BIST STATUS [0-9a-f]{8} CYCLES \d+ ELAPSED [\d.]+", line):
            result.status = int(words[2], 16)
            result.cycles = int(words[4])
            result.elapsed = float(words[6])
        elif line.startswith("SRAM FAULT "):
            result.faulty.append(words[2])
        elif line.startswith("BIST IRQ_AFTER_CLEAR "):
            result.irq_cleared = words[2] == "0"
        elif line == "BIST DONE":
            done = True
        elif line.startswith("BIST ERROR"):
            result.problems.append(line)
        elif not line.startswith("- "):
            result.problems.append(f"line not understood: {line}")
    if not done or result.status is None:
        result.problems.append("the bench ended without its report")
        return result
    judge(result)
    return result


def judge(result):
    expected = [] if result.fault is None else [result.fault]
    if result.fault is not None:
        hits = [path for path in result.faulty if result.fault in path]
        if len(result.faulty) != 1 or len(hits) != 1:
            result.problems.append(f"fault {result.fault} reached {len(result.faulty)} macro models: {result.faulty}")
    elif result.faulty:
        result.problems.append(f"a clean run has faults in {result.faulty}")
    if result.flagged != expected:
        result.problems.append(f"flagged {result.flagged or 'none'}, expected {expected or 'none'}")
    if not result.status >> 16 & 1 or result.status >> 17 & 1:
        result.problems.append(f"BIST_STATUS {result.status:08x}: DONE must be 1 and BUSY 0")
    if result.cycles > CYCLE_LIMIT:
        result.problems.append(f"BIST_CYCLES {result.cycles} above {CYCLE_LIMIT}")
    # The start is the last SCLK rise of the BIST_CTRL write, and the command crosses into the
    # core through a synchroniser before the count starts, so irq rises a few cycles after
    # BIST_CYCLES is counted out.
    if result.elapsed < result.cycles - 2 or result.elapsed > result.cycles + 12:
        result.problems.append(f"BIST_CYCLES {result.cycles}, but irq rose {result.elapsed:.1f} core cycles after the start")
    if not result.irq_cleared:
        result.problems.append("irq stayed high after BIST_DONE was cleared")


def report(results):
    lines = [f"{'run':<12} {'flagged':<14} {'BIST_STATUS':>11} {'cycles':>6} {'irq after':>9} {'time':>5}  result"]
    for result in results:
        flagged = ",".join(result.flagged) or "none"
        status = "-" if result.status is None else f"{result.status:08x}"
        cycles = "-" if result.cycles is None else str(result.cycles)
        elapsed = "-" if result.elapsed is None else f"{result.elapsed:.0f}"
        lines.append(f"{result.name:<12} {flagged:<14} {status:>11} {cycles:>6} {elapsed:>9} {result.seconds:>4.0f}s"
                     f"  {'PASS' if result.passed else 'FAIL'}")
        for problem in result.problems:
            lines.append(f"  {problem}")
    for line in lines:
        print(line)
    return lines


def main():
    os.chdir(ROOT)
    build_root = build_root_default()
    chip, engine = default_paths(build_root)
    parser = argparse.ArgumentParser(description="Memory BIST on the chip's final netlist.")
    parser.add_argument("--chip", type=Path, default=chip, help="chinook_acq netlist")
    parser.add_argument("--engine", type=Path, default=engine, help="fit_engine netlist")
    parser.add_argument("--work", type=Path, default=build_root / "gate" / "bist")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--macros", nargs="*", choices=MACROS, default=MACROS, help="macros to fault, one per run")
    parser.add_argument("--record", action="store_true", help="copy the summary to runs/handoff/")
    parser.add_argument("--self-test", action="store_true",
                        help="judge a run with a fault in u_tpl_1 as a clean one, which must fail")
    arguments = parser.parse_args()
    command_line = command_text("scripts/bist_gate.py", sys.argv[1:])

    started = time.time()
    try:
        executable, _ = build([BENCH], "bist_gate_tb", arguments.chip, arguments.engine, arguments.work,
                              arguments.threads)
        if arguments.self_test:
            result = simulate(executable, "u_tpl_1", arguments.work)
            result.name = "u_tpl_1 as clean"
            if result.status is not None:
                result.problems = []
                result.fault = None
                result.faulty = []
                judge(result)
            report([result])
            caught = bool(result.problems) and result.status is not None
            print(f"bist self-test {'PASS' if caught else 'FAIL'}: the judge "
                  f"{'failed' if caught else 'did not fail'} a faulty macro taken for a clean run")
            return 0 if caught else 1
        results = [simulate(executable, None, arguments.work)]
        for macro in arguments.macros:
            results.append(simulate(executable, macro, arguments.work))
    except NetlistError as error:
        print(f"bist FAIL: {error}")
        return 1

    lines = report(results)
    passed = all(result.passed for result in results) and len(results) == len(arguments.macros) + 1
    clean = results[0]
    summary = [
        "Memory BIST on the final netlist",
        "",
        f"netlists: {arguments.chip} {arguments.engine}",
        f"core_clk 8.5106 ns (117.5 MHz); fault: bit {FAULT_BIT} of word {FAULT_WORD} stuck at 1 in the named macro",
        f"clean run: BIST_CYCLES {clean.cycles} against {CYCLE_LIMIT}",
        "",
        *lines,
        "",
        f"result: {'PASS' if passed else 'FAIL'} in {time.time() - started:.0f} s",
        f"command: {command_line}",
    ]
    write_summary(arguments.work / "bist_summary.txt", summary, arguments.record)
    print(f"bist {'PASS' if passed else 'FAIL'} in {time.time() - started:.0f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

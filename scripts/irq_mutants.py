#!/usr/bin/env python3
"""Fixed mutants of the release 1.2 interrupt bit and REVISION, which the interrupt bench must catch."""

import argparse
import json
import os
import re
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_sim import ROOT, build_root_default, run, sram_models  # noqa: E402
from scan_shift import BOND_PAD, OWN_CELLS, PDK, NetlistError, liberty_models  # noqa: E402

DESIGN = ROOT / "designs" / "chinook_acq_eco.json"
BENCH = ROOT / "tb" / "chinook_acq_irq_tb.sv"
TOP = "chinook_acq_irq_tb"
SIGNOFF = ROOT / "signoff" / "chinook_acq.toml"
PERIOD_NS = 8.5106
BUILD_SECONDS = 1800
RUN_SECONDS = 300


def bench_runs():
    """The interrupt bench's runs, as the chip's sign-off configuration lists them."""
    try:
        settings = tomllib.loads(SIGNOFF.read_text())
        bench = next(entry for entry in settings["extra_bench"] if entry["top"] == TOP)
        return bench["plusargs"]
    except (OSError, KeyError, StopIteration, tomllib.TOMLDecodeError) as error:
        raise NetlistError(f"{SIGNOFF}: no extra bench {TOP} ({error})")


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())

# Each mutant replaces whole lines of the patched reg_file.sv. Lines are given as they stand
# there, without their indentation.
SET = "assign irq_set = {win_drop_pulse, dropped, bist_done & ~bist_done_seen, frame_ready_pulse};"
WRITE_ONE = "irq_status <= (irq_status & ~cmd_data[3:0]) | irq_set;"
HOLD = "irq_status <= irq_status | irq_set;"
STATUS_RESET = "irq_status <= '0;"
MASK_WRITE = "irq_mask <= cmd_data[3:0];"
MASK_RESET = "irq_mask <= '0;"
IRQ = "irq <= |(irq_status & irq_mask);"
READ_STATUS = "AddrIrqStatus: read_value = {28'd0, irq_status};"
READ_MASK = "AddrIrqMask: read_value = {28'd0, irq_mask};"
READ_REVISION = "AddrRevision: read_value = Revision;"
READ_DEFAULT = "default: read_value = '0;"
DECODE_MASK = "assign write_irq_mask = write & (cmd_addr == AddrIrqMask);"
DECODE_STATUS = "assign write_irq_status = write & (cmd_addr == AddrIrqStatus);"

MUTANTS = [
    ("bit 3 never sets", {SET: "assign irq_set = {1'b0, dropped, bist_done & ~bist_done_seen, frame_ready_pulse};"}),
    ("bit 3 sets on every drop or overflow",
     {SET: "assign irq_set = {dropped, dropped, bist_done & ~bist_done_seen, frame_ready_pulse};"}),
    ("bit 3 sets one cycle after bit 2",
     {SET: "assign irq_set = {win_drop_late, dropped, bist_done & ~bist_done_seen, frame_ready_pulse};"}),
    ("a write of 1 leaves bit 3 set", {WRITE_ONE: "irq_status <= (irq_status & ~{1'b0, cmd_data[2:0]}) | irq_set;"}),
    ("data bit 2 clears bit 3", {WRITE_ONE: "irq_status <= (irq_status & ~{cmd_data[2], cmd_data[2:0]}) | irq_set;"}),
    ("every write to IRQ_STATUS clears bit 3",
     {WRITE_ONE: "irq_status <= (irq_status & ~{1'b1, cmd_data[2:0]}) | irq_set;"}),
    ("a clear of bit 3 wins over its set",
     {WRITE_ONE: "irq_status <= (irq_status & ~cmd_data[3:0]) | (irq_set & ~{cmd_data[3], 3'b000});"}),
    ("FE_RST clears bit 3", {HOLD: "irq_status <= (irq_status | irq_set) & ~{fe_rst, 3'b000};"}),
    ("OUT_RST clears bit 3", {HOLD: "irq_status <= (irq_status | irq_set) & ~{out_rst, 3'b000};"}),
    ("bit 3 resets to 1", {STATUS_RESET: "irq_status <= 4'b1000;"}),
    ("mask bit 3 cannot be written", {MASK_WRITE: "irq_mask <= {1'b0, cmd_data[2:0]};"}),
    ("mask bit 3 written from data bit 2", {MASK_WRITE: "irq_mask <= {cmd_data[2], cmd_data[2:0]};"}),
    ("mask bit 3 resets to 1", {MASK_RESET: "irq_mask <= 4'b1000;"}),
    ("bit 3 left off irq", {IRQ: "irq <= |(irq_status[2:0] & irq_mask[2:0]);"}),
    ("bit 3 on irq whatever its mask", {IRQ: "irq <= |(irq_status & {1'b1, irq_mask[2:0]});"}),
    ("bit 3 on irq through mask bit 2", {IRQ: "irq <= |(irq_status & {irq_mask[2], irq_mask[2:0]});"}),
    ("mask bit 3 passes every status bit", {IRQ: "irq <= |(irq_status & irq_mask) | ((|irq_status) & irq_mask[3]);"}),
    ("IRQ_STATUS reads bit 3 as 0", {READ_STATUS: "AddrIrqStatus: read_value = {29'd0, irq_status[2:0]};"}),
    ("IRQ_MASK reads bit 3 as 0", {READ_MASK: "AddrIrqMask: read_value = {29'd0, irq_mask[2:0]};"}),
    ("REVISION bit 0 inverted", {READ_REVISION: "AddrRevision: read_value = Revision ^ 32'h1;"}),
    ("REVISION bit 8 inverted", {READ_REVISION: "AddrRevision: read_value = Revision ^ 32'h100;"}),
    ("REVISION reads 0", {READ_REVISION: "AddrRevision: read_value = '0;"}),
    ("REVISION also at 0x1B", {READ_DEFAULT: "default: read_value = (cmd_addr == 7'h1B) ? Revision : '0;"}),
    ("REVISION also at 0x3A, 0x5A and 0x7A",
     {READ_DEFAULT: "default: read_value = (cmd_addr[4:0] == 5'h1A) ? Revision : '0;"}),
    ("a write to REVISION also writes IRQ_MASK",
     {DECODE_MASK: "assign write_irq_mask = write & ((cmd_addr == AddrIrqMask) | (cmd_addr == AddrRevision));"}),
    ("a write to REVISION also writes IRQ_STATUS",
     {DECODE_STATUS: "assign write_irq_status = write & ((cmd_addr == AddrIrqStatus) | (cmd_addr == AddrRevision));"}),
]

# Every mutant is compiled into one copy of reg_file.sv and chosen with +irq_mutant=N, so one
# build serves them all. Mutant 0 is the design as patched.
SELECTOR = """
  int irq_mutant;
  logic win_drop_late;

  initial begin
    if (!$value$plusargs("irq_mutant=%d", irq_mutant)) irq_mutant = 0;
  end

  always_ff @(posedge clk) begin
    win_drop_late <= win_drop_pulse;
  end
"""

ASSIGN = re.compile(r"assign (\w+) = (.*);")
LABEL = re.compile(r"(\w+): (.*;)")


def choice(original, variants):
    """One line that acts as the original, or as a mutant's version of it when that mutant is on."""
    match = ASSIGN.fullmatch(original)
    if match:
        expression = match.group(2)
        for number, text in reversed(variants):
            other = ASSIGN.fullmatch(text)
            if other is None or other.group(1) != match.group(1):
                raise NetlistError(f"mutant {number}: '{text}' does not assign {match.group(1)}")
            expression = f"(irq_mutant == {number}) ? ({other.group(2)}) : ({expression})"
        return f"assign {match.group(1)} = {expression};"

    label = ""
    match = LABEL.fullmatch(original)
    if match:
        label = f"{match.group(1)}: "
        original = match.group(2)
    statement = original
    for number, text in reversed(variants):
        if label:
            if not text.startswith(label):
                raise NetlistError(f"mutant {number}: '{text}' does not keep the case label {label}")
            text = text[len(label):]
        statement = f"if (irq_mutant == {number}) {text} else {statement}"
    return label + statement


def mutated_source(source):
    """reg_file.sv with every mutant in it, each line used exactly once."""
    lines = source.splitlines()
    variants = {}
    for number, (_, edits) in enumerate(MUTANTS, start=1):
        for original, text in edits.items():
            variants.setdefault(original, []).append((number, text))
    for original in variants:
        found = [index for index, line in enumerate(lines) if line.strip() == original]
        if len(found) != 1:
            raise NetlistError(f"reg_file.sv: '{original}' found {len(found)} times, expected once")
        index = found[0]
        indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
        lines[index] = indent + choice(original, variants[original])

    header = [index for index, line in enumerate(lines) if line.strip() == ");"]
    if not header:
        raise NetlistError("reg_file.sv: no end of the port list")
    lines[header[0] + 1:header[0] + 1] = SELECTOR.splitlines()
    return "\n".join(lines) + "\n"


def rtl_files(work):
    """The release 1.2 file list, with reg_file.sv from the mutated copy."""
    files = []
    for name in json.loads(DESIGN.read_text())["files"]:
        path = ROOT / name
        if not path.is_file():
            raise NetlistError(f"{path}: no such file; run make eco-rtl first")
        if path.name == "reg_file.sv":
            target = work / "reg_file.sv"
            target.write_text(mutated_source(path.read_text()))
            path = target
        files.append(path)
    return files


def build(work, threads):
    work.mkdir(parents=True, exist_ok=True)
    io_models = PDK / "sg13g2_io" / "verilog" / "sg13g2_io.v"
    models = [liberty_models(work), io_models, OWN_CELLS, BOND_PAD, *sram_models(work)]
    objects = work / "obj"
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", TOP,
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ASSIGNIN",
               "+define+FUNCTIONAL", "--Mdir", str(objects), "-o", TOP,
               str(BENCH), *map(str, models), *map(str, rtl_files(work))]
    run(command, "verilator", BUILD_SECONDS, work / "build.log")
    return objects / TOP


def simulate(executable, work, number, plusargs):
    """True when the run passes."""
    log = work / "runs" / f"{number}_{run_name(plusargs)}.log"
    log.parent.mkdir(parents=True, exist_ok=True)
    command = [str(executable), *plusargs.split(), f"+irq_mutant={number}", f"+period_ns={PERIOD_NS}"]
    try:
        output = run(command, "simulation", RUN_SECONDS, log, statuses=(0, 1))
    except NetlistError:
        return False
    lines = [line.strip() for line in output.splitlines()]
    return "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)


def verdict(executable, work, number, runs):
    """The first run that fails, or None when every run passes."""
    for plusargs in runs:
        if not simulate(executable, work, number, plusargs):
            return run_name(plusargs)
    return None


def main():
    os.chdir(ROOT)
    parser = argparse.ArgumentParser(description="Fixed mutants of the release 1.2 interrupt logic.")
    parser.add_argument("--work", type=Path, default=build_root_default() / "eco" / "irq_mutants")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--runs", nargs="+", metavar="NAME",
                        help="bench runs to use, by name (test=bits), instead of every run")
    arguments = parser.parse_args()

    started = time.time()
    try:
        runs = bench_runs()
        if arguments.runs:
            unknown = set(arguments.runs) - {run_name(plusargs) for plusargs in runs}
            if unknown:
                raise NetlistError(f"no bench run named {', '.join(sorted(unknown))}")
            runs = [plusargs for plusargs in runs if run_name(plusargs) in arguments.runs]
        executable = build(arguments.work, arguments.threads)
    except NetlistError as error:
        print(f"irq mutants FAIL: {error}")
        return 1
    print(f"built {TOP} with {len(MUTANTS)} mutants in {time.time() - started:.0f} s")

    with ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        results = list(pool.map(lambda number: verdict(executable, arguments.work, number, runs),
                                range(len(MUTANTS) + 1)))

    problems = 0
    if results[0] is not None:
        print(f"without a mutant, run {results[0]} fails")
        problems += 1
    for number, (description, _) in enumerate(MUTANTS, start=1):
        caught = results[number]
        print(f"{number:>3}  {'caught by ' + caught if caught else 'SURVIVED':<30} {description}")
        if not caught:
            problems += 1
    survivors = sum(1 for result in results[1:] if result is None)
    print(f"{len(MUTANTS) - survivors} of {len(MUTANTS)} mutants caught with runs {', '.join(map(run_name, runs))} "
          f"in {time.time() - started:.0f} s")
    print(f"irq mutants {'PASS' if problems == 0 else 'FAIL'}")
    return 0 if problems == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

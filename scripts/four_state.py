#!/usr/bin/env python3
"""Four-state power-up simulation of chinook_acq in Icarus: no output is X or Z after reset."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_sim import command_text, write_summary  # noqa: E402
from scan_shift import NetlistError, read_netlist, without_name_clashes  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
BENCH = ROOT / "tb" / "gate" / "four_state_tb.sv"
BOND_PAD = ROOT / "tb" / "gate" / "bondpad.v"
COMPILE_SECONDS = 600
RUN_SECONDS = 1800
OUTPUTS = ["out_valid", "out_frame", "out_clk", "irq", "out_data", "spi_miso"]


def kit_models():
    models = [
        PDK / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
        PDK / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
        PDK / "sg13g2_io" / "verilog" / "sg13g2_io.v",
        PDK / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
        PDK / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
        PDK / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        PDK / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    ]
    for path in models:
        if not path.is_file():
            raise NetlistError(f"{path}: no kit model")
    return models


def rtl_files():
    design = json.loads((ROOT / "designs" / "chinook_acq.json").read_text())
    files = [ROOT / name for name in design["files"]]
    for path in files:
        if not path.is_file():
            raise NetlistError(f"{path}: no such RTL file")
    return files


def run(command, tool, seconds):
    if shutil.which(command[0]) is None:
        raise NetlistError(f"{tool}: {command[0]} is not on PATH")
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        raise NetlistError(f"{tool} ran past {seconds} s")
    output = result.stdout + result.stderr
    if result.returncode != 0:
        tail = "\n".join(output.splitlines()[-30:])
        raise NetlistError(f"{tool} failed with status {result.returncode}\n{tail}")
    return output


def check_icarus():
    """Icarus 12 leaves the delayed clock and data nets of the kit's flop models unconnected,
    so those flops stay X. Version 13 connects them."""
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        raise NetlistError("iverilog and vvp must be on PATH")
    banner = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    match = re.search(r"Icarus Verilog version (\d+)", banner)
    if not match or int(match.group(1)) < 13:
        raise NetlistError(f"Icarus 13 or later is needed, found: {banner.splitlines()[0] if banner else 'nothing'}")


def simulate(design_files, work):
    """Runs the bench on the given design and returns (outputs, identifier) as it printed them."""
    work.mkdir(parents=True, exist_ok=True)
    image = work / "four_state.vvp"
    started = time.time()
    compile_log = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "four_state_tb", "-o", str(image),
                       str(BENCH), *map(str, design_files), *map(str, kit_models())], "iverilog", COMPILE_SECONDS)
    (work / "compile.log").write_text(compile_log)
    compiled = time.time() - started
    started = time.time()
    output = run(["vvp", "-n", str(image)], "vvp", RUN_SECONDS)
    (work / "simulation.log").write_text(output)
    print(f"compiled in {compiled:.0f} s, simulated in {time.time() - started:.0f} s")

    outputs = {}
    identifier = None
    done = False
    for line in output.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "OUTPUT" and len(words) == 6:
            name, value, samples, unknown, first = words[1:]
            outputs[name] = (value, int(samples), int(unknown), float(first))
        elif line.startswith("SPI ID ") and len(words) == 5:
            identifier = (words[2], words[4])
        elif line == "FOUR STATE DONE":
            done = True
        elif re.match(r"\S+:\d+: \$finish called", line) or line.startswith("VCD info"):
            continue
        else:
            raise NetlistError(f"simulation printed a line that is not understood: {line}")
    missing = [name for name in OUTPUTS if name not in outputs]
    if not done or missing or identifier is None:
        raise NetlistError(f"simulation ended without its report (missing: {', '.join(missing) or 'SPI ID'})")
    return outputs, identifier


def report(outputs, identifier, lines=None):
    lines = [] if lines is None else lines
    first_line = len(lines)
    lines.append(f"{'output':<10} {'value':<17} {'samples':>7} {'unknown':>7} {'first (ns)':>10}  result")
    passed = True
    for name in OUTPUTS:
        value, samples, unknown, first = outputs[name]
        good = unknown == 0 and samples > 0 and not re.search(r"[xXzZ]", value)
        passed &= good
        first_text = "-" if first < 0 else f"{first:.1f}"
        lines.append(f"{name:<10} {value:<17} {samples:>7} {unknown:>7} {first_text:>10}  {'PASS' if good else 'FAIL'}")
    read, expected = identifier
    good = read.lower() == expected.lower()
    passed &= good
    lines.append(f"{'SPI ID':<10} {read:<17} {'':>7} {'':>7} {'':>10}  {'PASS' if good else 'FAIL'} (expected {expected})")
    for line in lines[first_line:]:
        print(line)
    return passed


# Self-test
def without_link_state_reset(work):
    """A copy of the RTL in which the link arbiter's state register has no reset."""
    source = ROOT / "rtl" / "out_ddr.sv"
    text = source.read_text()
    broken, count = re.subn(r"(if \(!host_rst_n\) begin\n)\s*state <= Boundary;\n", r"\1", text, count=1)
    if count != 1:
        raise NetlistError(f"{source}: the reset of the link state was not found")
    copy = work / "rtl" / "out_ddr.sv"
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(broken)
    return [copy if path == source else path for path in rtl_files()]


def self_test(work):
    print("self-test: the RTL as it is")
    passed = report(*simulate(rtl_files(), work / "good"))
    print("self-test: the RTL without the reset of the link state (u_out_ddr.state)")
    outputs, identifier = simulate(without_link_state_reset(work / "broken"), work / "broken")
    caught = not report(outputs, identifier) and outputs["out_valid"][2] > 0
    print(f"self-test: the check {'caught' if caught else 'did not catch'} the missing reset")
    return passed and caught


def main():
    os.chdir(ROOT)
    build_root = Path(os.environ.get("BUILD_ROOT", "build"))
    parser = argparse.ArgumentParser(description="Four-state power-up simulation of chinook_acq.")
    parser.add_argument("--netlist", action="store_true", help="simulate the netlists instead of the RTL")
    parser.add_argument("--chip", type=Path, default=build_root / "chinook_acq" / "final.v", help="chinook_acq netlist")
    parser.add_argument("--engine", type=Path, default=build_root / "fit_engine" / "final.v", help="fit_engine netlist")
    parser.add_argument("--work", type=Path, default=build_root / "gate" / "four_state")
    parser.add_argument("--record", action="store_true", help="copy the summary to runs/handoff/")
    parser.add_argument("--self-test", action="store_true", help="remove a reset from a copy of the RTL and expect a failure")
    arguments = parser.parse_args()
    command_line = command_text("scripts/four_state.py", sys.argv[1:])
    lines = []

    started = time.time()
    try:
        check_icarus()
        if arguments.self_test:
            passed = self_test(arguments.work / "self_test")
            name = "four-state self-test"
        elif arguments.netlist:
            work = arguments.work / "netlist"
            files = [BOND_PAD]
            for path in (arguments.chip, arguments.engine):
                modules, text = read_netlist(path)
                files.append(without_name_clashes(path, modules, text, work / "netlists"))
            lines.append(f"netlists: {arguments.chip} {arguments.engine}")
            print(lines[-1])
            passed = report(*simulate(files, work), lines)
            name = "four-state"
        else:
            lines.append("RTL of designs/chinook_acq.json")
            print(lines[-1])
            passed = report(*simulate(rtl_files(), arguments.work / "rtl"), lines)
            name = "four-state"
    except NetlistError as error:
        print(f"four-state FAIL: {error}")
        return 1
    result = f"{name} {'PASS' if passed else 'FAIL'} in {time.time() - started:.0f} s"
    print(result)
    if not arguments.self_test:
        title = "Four-state power-up of the final netlists" if arguments.netlist else "Four-state power-up of the RTL"
        summary = "four_state_summary.txt" if arguments.netlist else "four_state_rtl_summary.txt"
        write_summary(arguments.work / summary, [title, "", *lines, "", result, f"command: {command_line}"],
                      arguments.record)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

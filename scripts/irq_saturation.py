#!/usr/bin/env python3
"""Proof that a window drop sets IRQ_STATUS bits 2 and 3 from every state of the patched reg_file."""

import argparse
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_sim import ROOT, build_root_default, run  # noqa: E402
from scan_shift import NetlistError  # noqa: E402

RTL = ["chinook_pkg.sv", "sync_2ff.sv", "reg_file.sv"]
PROOF_SECONDS = 600

# The bench cannot reach a saturated WIN_DROP counter (2^32 drops), so the proof starts from
# every state, that one included, and asks for both bits in the cycle after the drop.
PROOF = """
read_slang -D SYNTHESIS --top reg_file {files}
proc
flatten
async2sync
opt_clean
sat -seq 2 -set rst_n 1 -set-at 1 win_drop_pulse 1 -prove-skip 1 -prove irq_status[3] 1 -prove irq_status[2] 1 -verify -show-regs
"""

# Bit 3 set only while the counter can still count, which the proof must refuse
SELF_TEST = ("assign irq_set = {win_drop_pulse, dropped,",
             "assign irq_set = {win_drop_pulse & ~&counters[1], dropped,")


def prove(rtl, work, name, change=None):
    """True when Yosys proves the property on the files, with the change made to reg_file.sv."""
    work.mkdir(parents=True, exist_ok=True)
    files = []
    for file_name in RTL:
        path = rtl / file_name
        if not path.is_file():
            raise NetlistError(f"{path}: no such file; run make eco-rtl first")
        if file_name == "reg_file.sv" and change:
            text = path.read_text()
            if text.count(change[0]) != 1:
                raise NetlistError(f"{path}: '{change[0]}' found {text.count(change[0])} times, expected once")
            path = work / file_name
            path.write_text(text.replace(change[0], change[1]))
        files.append(str(path))
    script = work / f"{name}.ys"
    script.write_text(PROOF.format(files=" ".join(files)))
    log = work / f"{name}.log"
    log.unlink(missing_ok=True)
    try:
        run(["yosys", "-q", "-l", str(log), "-s", str(script)], "yosys", PROOF_SECONDS)
    except NetlistError:
        if log.is_file() and "SAT proof finished - model found: FAIL!" in log.read_text():
            return False
        raise
    return "SAT proof finished - no model found: SUCCESS!" in log.read_text()


def main():
    os.chdir(ROOT)
    build_root = build_root_default()
    parser = argparse.ArgumentParser(description="Window drops set IRQ_STATUS bits 2 and 3 from every state.")
    parser.add_argument("--rtl", type=Path, default=build_root / "eco" / "rtl", help="patched RTL folder")
    parser.add_argument("--work", type=Path, default=build_root / "eco" / "irq_saturation")
    parser.add_argument("--self-test", action="store_true",
                        help="prove a copy in which bit 3 ignores drops at a saturated counter, which must fail")
    arguments = parser.parse_args()

    try:
        if arguments.self_test:
            proved = prove(arguments.rtl, arguments.work, "self_test", SELF_TEST)
            print(f"irq saturation self-test {'FAIL' if proved else 'PASS'}: the proof "
                  f"{'held' if proved else 'failed'} with bit 3 gated by a saturated counter")
            return 1 if proved else 0
        proved = prove(arguments.rtl, arguments.work, "proof")
    except NetlistError as error:
        print(f"irq saturation FAIL: {error}")
        return 1
    print(f"irq saturation {'PASS' if proved else 'FAIL'}: a window drop "
          f"{'sets' if proved else 'does not always set'} IRQ_STATUS bits 2 and 3 in the next cycle from every state")
    return 0 if proved else 1


if __name__ == "__main__":
    sys.exit(main())

"""Verilator builds of the chip's final netlist for the gate-level BIST and workload runs."""

import hashlib
import os
import re
import shutil
import subprocess
import time
from pathlib import Path

from scan_shift import (BOND_PAD, OWN_CELLS, PDK, NetlistError, liberty_models, read_netlist,
                        without_name_clashes)

ROOT = Path(__file__).resolve().parent.parent
VERILATOR = "verilator"
BUILD_SECONDS = 3600

SRAM_WRAPPERS = ["RM_IHPSG13_2P_512x32_c2_bm_bist.v", "RM_IHPSG13_1P_64x64_c2_bm_bist.v"]
SRAM_CORES = {
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v": [r"dr_a_r<=mem_arr\[A_ADDR_MUX\];", r"dr_b_r<=mem_arr\[B_ADDR_MUX\];"],
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v": [r"dr_r<=memory\[ADDR_MUX\];"],
}

# Every macro has at least 64 words of 32 bits, so one cell serves them all.
FAULT_WORD = 37
FAULT_BIT = 21

FAULT_HOOK = """
  // Fault injection
  // With +sram_fault=NAME the macro whose instance path contains NAME reads bit FAULT_BIT of
  // word FAULT_WORD as 1, a stuck-at-1 cell. The bench names one macro per run.
  localparam int FAULT_WORD = {word};
  localparam int FAULT_BIT = {bit};
  reg fault_here = 1'b0;

  function automatic bit path_contains(string text, string part);
    for (int index = 0; index + part.len() <= text.len(); index++) begin
      if (text.substr(index, index + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic [P_DATA_WIDTH-1:0] fault_bits(input [P_ADDR_WIDTH-1:0] address);
    fault_bits = '0;
    if (fault_here && address == FAULT_WORD) fault_bits[FAULT_BIT] = 1'b1;
  endfunction

  initial begin
    string name;
    if ($value$plusargs("sram_fault=%s", name) && path_contains($sformatf("%m"), name)) begin
      fault_here = 1'b1;
      $display("SRAM FAULT %m word %0d bit %0d", FAULT_WORD, FAULT_BIT);
    end
  end

endmodule
"""


def sram_models(work):
    """The kit's SRAM models, the cores with a fault hook added to their read paths."""
    source = PDK / "sg13g2_sram" / "verilog"
    folder = work / "models"
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    for name in SRAM_WRAPPERS:
        path = source / name
        if not path.is_file():
            raise NetlistError(f"{path}: no kit model")
        files.append(path)
    for name, reads in SRAM_CORES.items():
        path = source / name
        if not path.is_file():
            raise NetlistError(f"{path}: no kit model")
        text = path.read_text()
        for read in reads:
            text, count = re.subn(read, lambda match: match.group(0)[:-1] + " | fault_bits(" +
                                  re.search(r"\[(\w+)\]", match.group(0)).group(1) + ");", text)
            if count != 1:
                raise NetlistError(f"{path}: read path {read} found {count} times, expected once")
        text, count = re.subn(r"\bendmodule\b", FAULT_HOOK.format(word=FAULT_WORD, bit=FAULT_BIT).strip("\n"), text)
        if count != 1:
            raise NetlistError(f"{path}: expected one module, found {count}")
        target = folder / name
        target.write_text(text)
        files.append(target)
    return files


def design_files(chip, engine, work):
    """Netlists, renamed where an instance shares a net's name, and every model they need."""
    netlists = []
    for path in (chip, engine):
        modules, text = read_netlist(path)
        netlists.append(without_name_clashes(path, modules, text, work / "netlists"))
    io_models = PDK / "sg13g2_io" / "verilog" / "sg13g2_io.v"
    if not io_models.is_file():
        raise NetlistError(f"{io_models}: no pad models")
    return [liberty_models(work), io_models, OWN_CELLS, BOND_PAD, *sram_models(work), *netlists]


def run(command, tool, seconds, log=None, cwd=ROOT, statuses=(0,)):
    if shutil.which(command[0]) is None and not Path(command[0]).is_file():
        raise NetlistError(f"{tool}: {command[0]} is not on PATH")
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        raise NetlistError(f"{tool} ran past {seconds} s")
    output = result.stdout + result.stderr
    if log is not None:
        Path(log).write_text(output)
    if result.returncode not in statuses:
        tail = "\n".join(output.splitlines()[-30:])
        raise NetlistError(f"{tool} failed with status {result.returncode}\n{tail}")
    return output


def build(benches, top, chip, engine, work, threads, defines=()):
    """Builds the bench files around the chip netlist and returns the executable."""
    for path in (*benches, chip, engine):
        if not Path(path).is_file():
            raise NetlistError(f"{path}: no such file")
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()
    files = design_files(chip, engine, work)
    objects = work / "obj"
    # The kit's input pads drive their inout pad pin, which Verilator takes for a write to a top
    # input, so ASSIGNIN is waived.
    command = [VERILATOR, "--binary", "--timing", "-j", str(threads), "--top-module", top,
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ASSIGNIN",
               "+define+FUNCTIONAL", *(f"+define+{name}" for name in defines), "--Mdir", str(objects), "-o", top,
               *map(str, benches), *map(str, files)]

    # A build whose command and input files are unchanged is reused.
    digest = hashlib.sha256(" ".join(command).encode())
    for path in (*benches, *files):
        digest.update(Path(path).read_bytes())
    stamp = work / "build.sha256"
    executable = objects / top
    if executable.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        print(f"{top}: inputs unchanged, build in {objects} reused")
        return executable, command
    if objects.exists():
        shutil.rmtree(objects)
    stamp.unlink(missing_ok=True)
    run(command, "verilator", BUILD_SECONDS, work / "build.log")
    stamp.write_text(digest.hexdigest())
    print(f"built {top} in {time.time() - started:.0f} s")
    return executable, command


def default_paths(build_root):
    build_root = Path(build_root)
    return build_root / "chinook_acq" / "final.v", build_root / "fit_engine" / "final.v"


def build_root_default():
    return Path(os.environ.get("BUILD_ROOT", "build"))


def command_text(script, arguments):
    """The command line that made a run, with BUILD_ROOT when it was set."""
    words = ["python3", script, *arguments]
    if "BUILD_ROOT" in os.environ:
        words.insert(0, f"BUILD_ROOT={os.environ['BUILD_ROOT']}")
    return " ".join(words)


def write_summary(path, lines, record):
    """Writes a summary under the build folder and, with record set, a copy under runs/handoff/."""
    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    text = "\n".join(lines) + "\n"
    path.write_text(text)
    print(f"summary: {path}")
    if record:
        copy = ROOT / "runs" / "handoff" / path.name
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(text)
        print(f"summary copied to {copy.relative_to(ROOT)}")

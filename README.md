# Chinook-ACQ

Chinook-ACQ is the acquisition chip of a time-of-flight mass spectrometer,
in IHP SG13G2. It takes two 10-bit ADC samples per word at 200 MS/s,
restores the baseline, opens an 8-sample window on each pulse and fits up to
four ions per window against a stored single-ion template in one of two fit
engines. Each ion is split by its centroid between two bins of a 2,048-bin
histogram held in two swapped copies of SRAM. The host gets a record per
window and histogram frames over a 16-bit DDR link, and reaches the
registers, templates and memory BIST over SPI. The core runs at 117.5 MHz.

<img src="runs/chinook_acq_place.png" width="320" alt="chinook_acq placed">

*`chinook_acq` after detailed placement in the trial run: copy A north, copy B south, the two engines and the template stack in the middle band, pads on all four sides.*

The design is **not signed off**. The trial netlist is complete: both levels
are synthesised at full size and placed on the designed floorplan; routing,
GDS and the whole sign-off run have not been done yet.

## Targets and results

| target | limit | result | from |
| --- | --- | --- | --- |
| window interval, two engines | at most 16 cycles | 16.0 | chip bench, run `workload` |
| record latency, worst over all runs | at most 43 cycles | 43 (42 in `workload`) | chip bench, `LAT_MAX` over SPI |
| memory BIST, ten macros | at most 12,000 cycles | 10,244 | chip bench, run `bist` |
| fit iteration | 8 cycles | 8 | engine bench, every run |
| `fit_engine` placed setup, slow corner | within 5% of 8.5106 ns (-0.43 ns) | -0.042 ns (hold +0.169 ns at fast) | CI flow run, `runs/trial.rst` |
| `chinook_acq` placed setup, slow corner | within 5% of 8.5106 ns (-0.43 ns) | open: -4.13 ns on the host link outputs before the clock tree, hold -0.74 ns | trial run, `runs/trial.rst` |
| core utilisation at RTL freeze | 52% | open: 59.2% in the trial chip floorplan (engine core 66.6%) | trial run |
| static IR drop | 2.0% chip, 1.0% engine | not run | |
| setup and hold in every mode, DRC, LVS | sign-off | not run | |
| mutants, chip / engine | 26 of 30, 14 of 20 | 26/30 and 19/20; 28/30 and 15/20 | `signoff --only mutants` |
| coverage, chip / engine | 90% lines and branches | passed / passed | `signoff --only coverage` |

Bench figures come from `signoff run --only design,bench` on the commit that
carries this README. The placement figures come from the trial run recorded
in `runs/trial.rst`.

## Status

Closed: the Chinook-ACQ specification, its interface specification and its
Fit engine section (all under `doc/`), the reference model and its cases, the full RTL with
both testbenches passing, the flow through placement at both levels, and the
constraints of every mode read clean by `signoff --early`.

Open: the scan-shift simulation through the eight chains (829 to 830 flops
each in the placed chip), clock trees, routing,
GDS, the whole sign-off run in every mode, IR drop, the flat-timing,
four-state and scan-shift scripts, and RTL freeze. `signoff/pending` lists
every open sign-off item with its figure.

The first synthesis came out far above the plan's estimate of about 31,000
cells: each engine is 19,745 cells (18,309 without buffers and ties) and the
chip level 18,332 (16,765), about 57,800 in all. The plan keeps
`NUM_ENGINES` at 2, and neither pads nor cuts the function.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `chinook_acq` is the chip with its pads |
| `tb/` | the engine and chip testbenches |
| `model/` | the Python reference model and `gen_cases.py`, which writes `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `designs/`, `signoff/` | design descriptions and sign-off settings; the limits files are locked |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and the layout picture |
| `scripts/` | the CI script and the floorplan rule check |

## Building and testing

The tools the project needs are installed on the build machine: `signoff`
(the sign-off command), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 PDK in
`$PDK_ROOT`.

    make place LEVEL=fit_engine      # engine through detailed placement
    make place-all                   # engine, its views, then the chip
    python3 model/gen_cases.py       # regenerate tests/cases

The test command, which CI runs on every landing:

    bash scripts/ci.sh

It runs `signoff run --only lock,design,bench,mutants` at both levels, the
engine flow through placement, `signoff run --early` on the placed engine
and on the chip's synthesised netlist, and the floorplan rule script with
its self-test. It prints `N passed, N failed`.

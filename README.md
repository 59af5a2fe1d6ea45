# Chinook-ACQ

Chinook-ACQ is the acquisition chip of a time-of-flight mass spectrometer,
in IHP SG13G2. It takes two 10-bit ADC samples per word at 200 MS/s,
restores the baseline, opens an 8-sample window on each pulse and fits up to
four ions per window against a stored single-ion template in one of two fit
engines. Each ion is split by its centroid between two bins of a 2,048-bin
histogram held in two swapped copies of SRAM. The host gets a record per
window and histogram frames over a 16-bit DDR link, and reaches the
registers, templates and memory BIST over SPI. The core runs at 117.5 MHz.

<img src="runs/chinook_acq_place.png" width="320" alt="chinook_acq placed"> <img src="runs/fit_engine_final.png" width="110" alt="fit_engine routed">

*Left: `chinook_acq` placed, run fifth-6: copy A north, copy B south, the two engines in the middle band with the template stack against their south edge and the middle band's logic above it, pads spread over all four sides. Right: `fit_engine` routed, run fifth-0.*

The design is **not signed off**. `fit_engine` passes its whole sign-off run
(`SIGNOFF PASS fit_engine`, run fifth-0, with its spare cells). `chinook_acq`
is laid out again on a portrait die of 2,802 x 2,922 um (8.19 mm2, within
the specification's 8.33 mm2) at 52% of its estimated content. Run fifth-6,
from the committed flow, ended global routing without overflow at -0.52 ns of
setup and -0.29 ns of hold, and its detailed route stood at 258 violations
(Metal2 spacing and shorts; after round 7 only 3 were on Metal4, against run third-2's 76 shorts over
the band macros) after 13 of its 16 rounds when this README was written. It
has no GDS and no sign-off run yet, so the chip's sign-off figures in
`signoff/pending` are still run third-2's, on the old floorplan.
Every miss is in `signoff/pending` with its figure.

## Targets and results

| target | limit | result | from |
| --- | --- | --- | --- |
| window interval, two engines | at most 16 cycles | 16.0 | chip bench, run `workload` |
| record latency, worst over all runs | at most 43 cycles | 43, also with late synchronisers (run `metastable`, seeds 1 to 9) | chip bench, `LAT_MAX` over SPI |
| no window dropped at one window per 16 cycles | none dropped | open: with late synchronisers windows are dropped (run `metastable`, seed 2, first at record 1045) | chip bench |
| memory BIST, ten macros | at most 12,000 cycles | 10,244 (RTL); 10,244 on run third-2's netlist with a fault flagged on each macro in turn | chip bench, run `bist`; `bist_gate.py` |
| fit iteration | 8 cycles | 8 | engine bench, every run |
| `fit_engine` setup / hold, extracted, slow / fast | at least 0 | +0.469 / +0.090 ns | sign-off, run fifth-0 |
| `fit_engine` DRC, LVS, antennas, routing | no error | clean | sign-off, run fifth-0 |
| `fit_engine` static IR drop | 1.0% | 0.054% | sign-off, run fifth-0 |
| die | portrait, at most 8.33 mm2 | 2,802 x 2,922 um, 8.19 mm2 | chip floorplan, run fifth-6 |
| chip global routing | no overflow, setup within 5% of the period | no overflow, -0.52 ns setup (within 0.43 ns: no), -0.29 ns hold | global routing stage, run fifth-6 |
| chip detailed routing | no violation | open: 258 after 13 of 16 rounds (Metal2) | detailed route, run fifth-6 |
| `chinook_acq` whole sign-off | SIGNOFF PASS | not run on the new floorplan; run third-2 on the old one: `SIGNOFF FAIL` | sign-off, run third-2 |
| core utilisation at RTL freeze | 52% | 52% of the estimated content (2.472 mm2 in 4.754 mm2); not measured on a final database | chip floorplan, run fifth-6 |
| spare cells | about 1% per level | 210 per engine, 270 at the chip | runs fifth-0 and fifth-6 |
| mutants, chip / engine | 26 of 30, 14 of 20 | 27/30 and 20/20; 29/30 and 17/20 | `signoff --only mutants`, survivors in `tb/README.rst` |
| coverage, chip / engine | 90% lines and branches | chip: not measured, since the failing `metastable` run stops it; engine passes | `signoff --only coverage` |

Bench, mutant and coverage figures come from `signoff run --only
lock,design,bench,mutants,coverage` on commit `93482ad`. The layout figures come
from the runs in `runs/runs.rst`, described in `runs/fifth_pass.rst` and the
earlier passes' records. Run fifth-0 is the engine of commit `0f2b02b`'s flow,
and run fifth-6 the chip of commit `93482ad`'s flow, both built from
synthesis; the sign-off runs read their outputs.

## Status

Closed: the specification with its interface specification and Fit engine
section (all under `doc/`), the reference model and its cases, the full RTL
with both testbenches, the flow from synthesis to GDS at both levels with spare
cells, the engine's whole sign-off run, a portrait chip die within the
specification's die area at 52% of its content, the cause of the nets over the
band macros, the hand-off views and the gate-level BIST, scan, workload and
four-state runs.

Open: the chip's detailed route on the new floorplan (Metal2), its GDS and
whole sign-off run, and with them the items that run third-2 missed on the
old floorplan (timing in every mode, the host link window, clocks, electrical
limits, antennas, LVS, DRC, flat timing, equivalence at the engines' scan
inputs); the window drops under late synchronisers; the utilisation measured
on final databases; the gate-level runs on final netlists of the new
floorplan; and a clean `make signoff`. `signoff/pending` lists every open item
with its figure.

The first synthesis came out far above the plan's estimate of about 31,000
cells: each engine is 19,745 cells and the chip level about 18,900, about
58,400 in all. The plan keeps `NUM_ENGINES` at 2, and neither pads nor cuts the
function. At 52% utilisation this makes the core wider than the pad rows'
height allows, so the die is made taller than the pad rows need and its pads
are spread over the west and east sides.

## RTL freeze

The RTL is frozen at commit `43b2377`, the last change that the first full pass called
for (event counters that take their increments one cycle late). From here every RTL change
gives its reason from a report, a review or a failing test. Coverage at freeze is 99.3% of
lines and 97.2% of branches at the chip, 99.1% and 94.4% in the engine. At freeze the die was
2,919 x 2,760 um (run first-6). The closure pass laid the chip out again on a portrait die of
2,802 x 2,922 um, 8.19 mm2, whose core the specification's Floorplan section derives.

RTL changes after freeze:

| commit | change | reason |
| --- | --- | --- |
| `273ecfa` | the baseline restorer's step in one carry-save layer and one adder, proved equal to the old step | the step loop missed by 0.27 ns after the clock tree and 1.69 ns at global routing in the floorplan trials (`runs/second_pass.rst`) |
| `afe90f1` | the ADC FIFO holds eight pairs of words instead of four | in the chip bench run `metastable`, where every synchroniser may settle a cycle late, the FIFO lost words and `record_latency_cycles` read 47 to 48 (`tb/README.rst`) |
| `afe90f1` | a simulation-only late-resolution model in `sync_2ff` and `reset_sync`, behind a define that only the chip bench sets | the same run; synthesis, equivalence and the netlist runs read the RTL without it |

## Release

Release 1.0 is commit not made. The release bars were run at the engine only: `signoff run --release`
on run fifth-0 gave `SIGNOFF PASS fit_engine` (29 checks passed). The chip has
no routed database of the new floorplan to release from, so release 1.0 waits
for it; every open item is a row of `signoff/pending`.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `chinook_acq` is the chip with its pads |
| `tb/` | the engine and chip testbenches; `tb/gate/` the gate-level BIST, scan-shift and four-state benches |
| `model/` | the Python reference model and `gen_cases.py`, which writes `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `designs/`, `signoff/` | design descriptions and sign-off settings; the limits files are locked |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, the layout pictures and, in `runs/handoff/`, the summaries of the gate-level runs on the final netlists |
| `scripts/` | CI, the floorplan rules, the project's own checks (scan shift, four-state, flat timing, utilisation, chains, routed layers) and the gate-level BIST, workload and pin map scripts |

## Building and testing

The tools the project needs are installed on the build machine: `signoff`
(the sign-off command), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 PDK in
`$PDK_ROOT` with the OpenROAD flow scripts' platform in `$FLOW_HOME`, whose
stream-out script and KLayout technology the GDS stage uses where they lie.

    make gds LEVEL=fit_engine        # engine to GDS, one stage per checkpoint in build/fit_engine
    make views LEVEL=fit_engine      # its LEF and Liberty for each corner, one session each
    make gds LEVEL=chinook_acq       # the chip to sealed GDS, the engine first
    make signoff                     # both levels from a clean checkout, sign-off and the project checks
    make handoff                     # both levels' views under build/handoff, after sign-off
    make gate-runs                   # BIST, scan, workload and four-state runs on the final netlists
    python3 model/gen_cases.py       # regenerate tests/cases

A stage reruns when the content of its inputs changes. `THREADS` (default
8) is part of that content, so a run repeats exactly only with the same
count.

The test command, which CI runs on every landing:

    bash scripts/ci.sh

It runs `signoff run --only lock,design,bench,mutants,coverage` at both
levels, the engine flow through placement, `signoff run --early` on the
placed engine and on the chip's synthesised netlist, and the floorplan rule
script with its self-test. It prints `N passed, N failed`.

# Chinook-ACQ

Chinook-ACQ is the acquisition chip of a time-of-flight mass spectrometer,
in IHP SG13G2. It takes two 10-bit ADC samples per word at 200 MS/s,
restores the baseline, opens an 8-sample window on each pulse and fits up to
four ions per window against a stored single-ion template in one of two fit
engines. Each ion is split by its centroid between two bins of a 2,048-bin
histogram held in two swapped copies of SRAM. The host gets a record per
window and histogram frames over a 16-bit DDR link, and reaches the
registers, templates and memory BIST over SPI. The core runs at 117.5 MHz.

<img src="runs/chinook_acq_final.png" width="320" alt="chinook_acq routed"> <img src="runs/fit_engine_final.png" width="110" alt="fit_engine routed">

*Left: `chinook_acq` routed, run seventh-4: copy A north, copy B south, the two engines in the middle band with the template stack against their south edge and the middle band's logic above it, pads on all four sides. Right: `fit_engine` routed, run fifth-0.*

The design is **not signed off**. `fit_engine` passes its whole sign-off run
(`SIGNOFF PASS fit_engine`, run fifth-0, also as `--release`). `chinook_acq`
is routed to sealed GDS on its portrait die of 2,802 x 2,922 um (8.19 mm2,
within the specification's 8.33 mm2), with the ECO stage on. Its whole
sign-off run on that GDS ends `SIGNOFF OPEN chinook_acq (not signed off):
25 passed; open: bench, coverage, slack, clocks, electrical` (run seventh-4).
Routing, LVS, DRC with density and antennas now pass. Every miss is on the
pending list: setup in copy B's histogram update (-0.30 ns), the host link
outputs (-0.045 ns), one hold path in shift (-0.106 ns), clock slew at 11
pins of the host clock tree, core_clk's port skew in shift at the slow
corner (1.33 ns against 1.2), slew and capacitance on long nets into the
template stack's channel, and the bench's late-synchroniser run.

## Targets and results

| target | limit | result | from |
| --- | --- | --- | --- |
| window interval, two engines | at most 16 cycles | 16.0 (RTL); 16.00 on the final netlist | chip bench, run `workload`; `workload_gate.py`, run seventh-4 |
| record latency, worst over all runs | at most 43 cycles | 43 (RTL, also with late synchronisers); 42 on the final netlist | chip bench, `LAT_MAX` over SPI; `workload_gate.py`, run seventh-4 |
| no window dropped at one window per 16 cycles | none dropped | open: with late synchronisers windows are dropped (run `metastable`, seed 2, first at record 1045) | chip bench |
| memory BIST, ten macros | at most 12,000 cycles | 10,244 on the final netlist, a fault flagged on each macro in turn (`runs/handoff/bist_summary.txt`) | `bist_gate.py`, run seventh-4 |
| fit iteration | 8 cycles | 8 | engine bench, every run |
| `fit_engine` setup / hold, extracted, slow / fast | at least 0 | +0.469 / +0.090 ns | sign-off, run fifth-0 |
| `fit_engine` DRC, LVS, antennas, routing | no error | clean | sign-off, run fifth-0 |
| `fit_engine` static IR drop | 1.0% | 0.054% | sign-off, run fifth-0 |
| die | portrait, at most 8.33 mm2 | 2,802 x 2,922 um, 8.19 mm2 (goals pass) | sign-off, run seventh-4 |
| chip setup, extracted, slow | at least 0 | -0.30 ns in copy B's histogram update (22 endpoints); host link outputs -0.045 ns (8 of 20); spi_miso in shift passes | sign-off, run seventh-4 |
| chip hold, extracted | at least 0 | -0.106 ns at one shift path at fast; func and bist pass | sign-off, run seventh-4 |
| chip routing, LVS, DRC, antennas | no error | clean | sign-off, run seventh-4 |
| chip clocks | adc_clk 0.6 ns, core_clk in shift 1.2 ns, slew 150 ps | adc_clk passes; core_clk in shift 1.33 ns at slow, passes at typical and fast; slew 777 ps at 11 pins | sign-off, run seventh-4 |
| chip slew, capacitance, fanout | kit limits | 16 slew and 13 capacitance pins over at slow; fanout passes | sign-off, run seventh-4 |
| chip static IR drop | 2.0% | 0.72% (VDD), 0.64% (VSS) | sign-off, run seventh-4 |
| flat timing, final netlists | at least 0 | setup -0.469 ns (func, bist; copy B, as at the level), hold -0.149 ns (the shift path, as at the level); paths across the engines' edges +0.403 / +0.251 ns | `flat_timing.sh`, run seventh-4 |
| core utilisation | 52% | 51.90% by the project's count (engine outlines and fill left out) | `check_utilisation.py`, run seventh-4 |
| scan | eight balanced chains | 860 to 878 flops (2.1%), shift and capture pass on the final netlists, chain order passes | `scan_shift.py`, `check_chains.py`, run seventh-4 |
| spare cells | about 1% per level | 210 per engine, 270 at the chip | runs fifth-0 and seventh-4 |
| mutants, chip / engine | 26 of 30, 14 of 20 | 27/30 and 20/20; 29/30 and 17/20 | `signoff --only mutants`, survivors in `tb/README.rst` |
| coverage, chip / engine | 90% lines and branches | chip: not measured, since the failing `metastable` run stops it; engine passes | `signoff --only coverage` |

The chip figures come from the whole sign-off run on run seventh-4's sealed
GDS (`runs/signoff.csv`), built with the flow of commit `adbb51f`; its stages
up to placement are run seventh-2's, made with the same placement scripts and
setting values on four threads, and its later stages ran on five threads
(clock tree, global routing) and fourteen (detailed route, ECO). Run
seventh-4 and the runs before it in this pass are described in
`runs/seventh_pass.rst` and listed in `runs/runs.rst`. Bench, mutant and
coverage figures come from the same sign-off run. The engine's figures come
from run fifth-0 (`runs/fifth_pass.rst`). A clean `make signoff` has not been
run.

## Status

Closed: the specification with its interface specification and Fit engine
section (all under `doc/`), the reference model and its cases, the full RTL
with both testbenches, the flow from synthesis to sealed GDS at both levels
with spare cells and the ECO stage, the engine's whole sign-off run, a
portrait chip die within the specification's die area at 52% of its
content, the chip's routing, LVS, DRC with density and antennas, equivalence
and the RTL check at the engines' scan inputs, the chain order at the
engines' exits, the hand-off views and the gate-level BIST, scan, workload
and four-state runs on the final netlists (`runs/handoff/`).

Open: setup in copy B's histogram update, the host link window, one hold
path in shift, clock slew in the host clock tree and core_clk's port skew in
shift at the slow corner, slew and capacitance on nets into the template
stack's channel, flat timing, the window drops under late synchronisers, and
a clean `make signoff`. `signoff/pending` lists every open item with its
figure.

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

Release 1.0 is not made. The release bars were run at the engine only:
`signoff run --release` on run fifth-0 gave `SIGNOFF PASS fit_engine` (29
checks passed). The chip's whole run on run seventh-4 is not signed off (see
above and `signoff/pending`), so a release run of the chip would fail its
bars, and release 1.0 waits for it.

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

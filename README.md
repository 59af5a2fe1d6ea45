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

*Left: `chinook_acq` routed, run ninth-5: copy A north, copy B south, the two engines in the middle band with the template stack against their south edge and the middle band's logic above it, pads on all four sides. Right: `fit_engine` routed, run fifth-0 (rebuilt the same in runs eighth-4 and ninth-5).*

The design is **not signed off**. Run ninth-5 (`make signoff` on a fresh
clone, its chip's ECO and the stages after it made again at commit `5a261d5`;
see below) gives `SIGNOFF PASS fit_engine`, also as `--release`. `chinook_acq`
is routed to sealed GDS on its portrait die of 2,802 x 2,922 um (8.19 mm2,
within the specification's 8.33 mm2). Its sign-off on that build ends
`SIGNOFF OPEN chinook_acq (not signed off)` with only slack open. Two
setup checks are left, both at the slow corner and both on the pending list:
one endpoint of copy B's histogram update misses by 0.039 ns, and three host
link outputs by 0.005 ns. Routing, LVS, DRC with density, antennas, hold in
every mode, slew, capacitance and fanout, clock slew, the port skews, IR drop,
bench, coverage and mutants all pass.

## Targets and results

| target | limit | result | from |
| --- | --- | --- | --- |
| window interval, two engines | at most 16 cycles | 16.0 (RTL); 16.00 on the final netlist | chip bench, run `workload`; `workload_gate.py`, run ninth-5 |
| record latency, worst over all runs | at most 43 cycles | 43 (RTL, also with late synchronisers); 42 on the final netlist | chip bench, `LAT_MAX` over SPI; `workload_gate.py`, run ninth-5 |
| windows at one per 16 cycles | none dropped; sooner ones dropped and counted | none dropped with synchronisers on time (run `workload`); with late synchronisers 0 to 2 of 2,183 dropped and counted, each while both engines held a window (run `metastable`, seeds 1 to 9) | chip bench |
| memory BIST, ten macros | at most 12,000 cycles | 10,244 on the final netlist, a fault flagged on each macro in turn (`runs/handoff/bist_summary.txt`) | `bist_gate.py`, run ninth-5 |
| fit iteration | 8 cycles | 8 | engine bench, every run |
| `fit_engine` setup / hold, extracted, slow / fast | at least 0 | +0.469 / +0.090 ns | sign-off, runs fifth-0 and ninth-5 |
| `fit_engine` DRC, LVS, antennas, routing | no error | clean | sign-off, runs fifth-0 and ninth-5 |
| `fit_engine` static IR drop | 1.0% | 0.054% | sign-off, run fifth-0 |
| die | portrait, at most 8.33 mm2 | 2,802 x 2,922 um, 8.19 mm2 (goals pass) | sign-off, run ninth-5 |
| chip setup, extracted, slow | at least 0 | -0.039 ns at one endpoint of copy B's histogram update; host link outputs -0.005 ns (3 of 20); spi_miso in shift +0.030 ns | sign-off, run ninth-5 |
| chip hold, extracted | at least 0 | +0.044 ns, every mode | sign-off, run ninth-5 |
| chip routing, LVS, DRC, antennas | no error | clean | sign-off, run ninth-5 |
| chip clocks | adc_clk 0.6 ns, core_clk in shift 1.2 ns, slew 150 ps | adc_clk 0.35 ns; core_clk in shift 1.1999 ns at slow (a copy B register on the late side); slew 135 ps | sign-off, run ninth-5 |
| chip slew, capacitance, fanout | kit limits | pass | sign-off, run ninth-5 |
| chip static IR drop | 2.0% | 0.72% (VDD), 0.64% (VSS) | sign-off, run ninth-5 |
| flat timing, final netlists | at least 0 | setup -0.039 ns in func and bist (the level's copy B endpoint and host link outputs, TNS -0.053 ns, as at the level); spi_miso in shift +0.030 ns; hold passes in every mode (+0.044 ns); paths across the engines' edges +0.463 / +0.216 ns. On the kit's own cell Liberty (`--liberty kit`): -0.230 ns at func, slow | `flat_timing.sh`, run ninth-5 |
| core utilisation | 52% | 51.95% by the project's count (engine outlines and fill left out) | `check_utilisation.py`, run ninth-5 |
| scan | eight balanced chains | 860 to 878 flops (2.1%), shift and capture pass on the final netlists, chain order passes | `scan_shift.py`, `check_chains.py`, run ninth-5 |
| spare cells | about 1% per level | 210 per engine, 270 at the chip | runs fifth-0 and ninth-5 |
| mutants, chip / engine | 26 of 30, 14 of 20 | 27/30 and 20/20; 29/30 and 17/20 | sign-off, run ninth-5; survivors in `tb/README.rst` |
| coverage, chip / engine | 90% lines and branches | chip 99.5% and 97.5%; engine 99.1% and 94.4% | sign-off, run ninth-5 |

The figures come from run ninth-5 (`runs/ninth_pass.rst`). It began as
`make signoff THREADS=8` on a fresh clone of commit `cf69818`. Commits
`4395084` and `5a261d5` (the ECO's Liberty back to the kit's, routed passes
off, comments) were pulled into the clone while its chip was in global
routing, but the running `make` had already read `cf69818`'s Makefile, so
its chip ECO ran on the platform's Liberty, as trial ninth-2 had. That run
was stopped. In the same tree, at `5a261d5`, the chip's ECO and the stages
after it were made again (`make eco gds` with the routed stages given as
old), and the remaining steps of `make signoff` ran: sign-off of each level
and the project's checks. The engine's databases in that tree were made
twice (at `cf69818`, and again at `5a261d5` for the changed comments in the
flow's common script) and came out byte for byte the same both times and the
same as eighth-4's, and the chip's databases up to the detailed route are
byte for byte run seventh-4's. The chip's ECO database is byte for byte trial
ninth-1's, made at six threads. A single uninterrupted `make signoff` at
`5a261d5` has not been run.

## Status

Closed: the specification with its interface specification and Fit engine
section (all under `doc/`), the reference model and its cases, the full RTL
with both testbenches, the flow from synthesis to sealed GDS at both levels
with spare cells and the ECO stage, the engine's whole sign-off run and its
release run, a portrait chip die within the specification's die area at 52%
of its content, and at the chip: routing, LVS, DRC with density, antennas,
hold in every mode, slew, capacitance and fanout, clock slew and the port
skews, IR drop, bench (the late-synchroniser run included), coverage,
mutants, equivalence, the hand-off views (built by `make handoff-views` on
run eighth-4's build, not yet on ninth-5's) and the gate-level BIST, scan,
workload and four-state runs on the final netlists (`runs/handoff/`). The
flat timing check's gap to the level is explained (the Liberty revision,
below) and gone.

Open: setup at one endpoint of copy B's histogram update (0.039 ns) and at
three host link outputs (0.005 ns), flat timing, which now reads the same two
misses as the level, and so the chip's sign-off and release 1.0.
`signoff/pending` lists every open item with its figure.

The flow, from synthesis to the ECO, times the standard cells on the kit's
own Liberty (revision 0.1.4); sign-off reads the copy that the kit's
OpenROAD platform carries (revision 0.1.3), whose tables read copy B's
paths about 0.2 ns faster. Sign-off also extracts the slow corner with 1.12
times the nominal capacitance. The ECO now reads each corner's extraction
as sign-off does and keeps the kit's Liberty, whose pessimism on copy B
stands as margin (`runs/ninth_pass.rst`).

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
| `a18eca2` | `sync_2ff` and `reset_sync` include the model's package under the same define | the coverage run builds the RTL alone with the bench's define and stopped on the missing package; the synthesised netlist is unchanged byte for byte |

## Release

Release 1.0 is not made, because the chip is not signed off. The release
bars were run on run ninth-5's build at both levels: `signoff run
--release` gives `SIGNOFF PASS fit_engine` (29 checks passed) and
`SIGNOFF FAIL chinook_acq (not signed off): 30 passed; failed: slack` for the
chip, on the two setup misses
(`runs/ninth_pass.rst`). The pending rows that stand are those of
`signoff/pending`: `chinook_acq:slack` (the two setup misses above),
`host_link_window` and `flat_timing`.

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
stream-out script and KLayout technology the GDS stage uses where they lie,
and whose copy of the standard cells' Liberty sign-off and the flat timing
check read.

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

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

*Left: `chinook_acq` routed, run tenth-2: copy A north, copy B south, the two engines in the middle band with the template stack against their south edge and the middle band's logic above it, pads on all four sides. Right: `fit_engine` routed, run fifth-0 (rebuilt the same in runs eighth-4, ninth-5 and tenth-2).*

The design is **signed off** at both levels and released as 1.0. Run
tenth-2, `make signoff THREADS=12` on a fresh clone of commit `3355148`,
gives `SIGNOFF PASS fit_engine` and `SIGNOFF PASS chinook_acq`, and
`signoff run --release` on its build passes at both levels (Release, below).
`chinook_acq` is routed to sealed GDS on its portrait die of 2,802 x 2,922
um (8.19 mm2, within the specification's 8.33 mm2). Setup, hold, routing,
LVS, DRC with density, antennas, slew, capacitance and fanout, clock slew,
the port skews, IR drop, bench, coverage and mutants all pass, and the
pending list is empty. Two margins are thin: core_clk's spread in scan shift
is 1.1998 ns against its limit of 1.2 ns, and the host link's hold is
+0.025 ns at slow. Sign-off reads the standard cells from the copy of the
kit's Liberty that the kit's OpenROAD platform carries (revision 0.1.3); on
the kit's own revision 0.1.4 copy B's update misses setup by 0.129 ns
(Status, below).

## Targets and results

| target | limit | result | from |
| --- | --- | --- | --- |
| window interval, two engines | at most 16 cycles | 16.0 (RTL); 16.00 on the final netlist | chip bench, run `workload`; `workload_gate.py`, run tenth-2 |
| record latency, worst over all runs | at most 43 cycles | 43 (RTL, also with late synchronisers); 42 on the final netlist | chip bench, `LAT_MAX` over SPI; `workload_gate.py`, run tenth-2 |
| windows at one per 16 cycles | none dropped; sooner ones dropped and counted | none dropped with synchronisers on time (run `workload`); with late synchronisers 0 to 2 of 2,183 dropped and counted, each while both engines held a window (run `metastable`, seeds 1 to 9) | chip bench |
| memory BIST, ten macros | at most 12,000 cycles | 10,244 on the final netlist, a fault flagged on each macro in turn (`runs/handoff/bist_summary.txt`) | `bist_gate.py`, run tenth-2 |
| fit iteration | 8 cycles | 8 | engine bench, every run |
| `fit_engine` setup / hold, extracted, slow / fast | at least 0 | +0.469 / +0.090 ns | sign-off, runs fifth-0 and tenth-2 |
| `fit_engine` DRC, LVS, antennas, routing | no error | clean | sign-off, runs fifth-0 and tenth-2 |
| `fit_engine` static IR drop | 1.0% | 0.054% | sign-off, run fifth-0 |
| die | portrait, at most 8.33 mm2 | 2,802 x 2,922 um, 8.19 mm2 (goals pass) | sign-off, run tenth-2 |
| chip setup, extracted, slow | at least 0 | +0.030 ns (spi_miso in shift); copy B's histogram update +0.064 ns; host link outputs +0.091 ns | sign-off, run tenth-2 |
| chip hold, extracted | at least 0 | +0.025 ns at the host link outputs (slow); +0.044 ns elsewhere (shift, fast) | sign-off, run tenth-2 |
| chip routing, LVS, DRC, antennas | no error | clean | sign-off, run tenth-2 |
| chip clocks | adc_clk 0.6 ns, core_clk in shift 1.2 ns, slew 150 ps | adc_clk 0.35 ns; core_clk in shift 1.1998 ns at slow (a copy B register on the late side); slew 135 ps | sign-off, run tenth-2 |
| chip slew, capacitance, fanout | kit limits | pass | sign-off, run tenth-2 |
| chip static IR drop | 2.0% | 0.72% (VDD), 0.64% (VSS) | sign-off, run tenth-2 |
| flat timing, final netlists | at least 0 | setup +0.064 ns in func and bist (copy B's update, as at the level), +0.030 ns in shift (spi_miso); hold +0.060 ns in func and bist, +0.044 ns in shift; paths across the engines' edges +0.463 / +0.216 ns. On the kit's own cell Liberty (`--liberty kit`): -0.129 ns at func, slow (trial tenth-1) | `flat_timing.sh`, run tenth-2 |
| core utilisation | 52% | 51.95% by the project's count (engine outlines and fill left out) | `check_utilisation.py`, run tenth-2 |
| scan | eight balanced chains | 860 to 878 flops (2.1%), shift and capture pass on the final netlists, chain order passes | `scan_shift.py`, `check_chains.py`, run tenth-2 |
| spare cells | about 1% per level | 210 per engine, 270 at the chip | runs fifth-0 and tenth-2 |
| mutants, chip / engine | 26 of 30, 14 of 20 | 27/30 and 20/20; 29/30 and 17/20 | sign-off, run tenth-2; survivors in `tb/README.rst` |
| coverage, chip / engine | 90% lines and branches | chip 99.5% and 97.5%; engine 99.1% and 94.4% | sign-off, run tenth-2 |

The figures come from run tenth-2 (`runs/tenth_pass.rst`): `make signoff
THREADS=12` on a fresh clone of commit `3355148`, from an empty build
folder, in one run. Its engine databases are byte for byte those of runs
eighth-4 and ninth-5, its chip databases up to the detailed route byte for
byte ninth-5's, and its chip ECO and final databases byte for byte those of
trial tenth-1, made at six threads. Later commits change documents and add
`scripts/eco_whatif.tcl`, which no stage reads.

## Status

Closed: the specification with its interface specification and Fit engine
section (all under `doc/`), the reference model and its cases, the full RTL
with both testbenches, the flow from synthesis to sealed GDS at both levels
with spare cells and the ECO stage, a portrait chip die within the
specification's die area at 52% of its content, sign-off and the release
run at both levels, and at the chip: setup and hold in every mode and
corner, routing, LVS, DRC with density, antennas, slew, capacitance and
fanout, clock slew and the port skews, IR drop, bench (the late-synchroniser
run included), coverage, mutants, equivalence, flat timing, the hand-off
views (`make handoff-views` on run tenth-2's build) and the gate-level BIST,
scan, workload and four-state runs on the final netlists (`runs/handoff/`).
The last two setup misses of run ninth-5 were closed by changes that the
ECO stage makes last on the routed chip: six single-load buffers at the ends
of copy B's update select tree taken out, and a buffer in front of out_clk's
edge mux select, which moves out_clk about 0.1 ns later than its data inside
the link's window (`runs/tenth_pass.rst`).

Open: nothing on the pending list. Left for integration to know
(`doc/integration.rst`, Open items): core_clk's spread in scan shift is
1.1998 ns against its limit of 1.2 ns; the host link keeps +0.091 ns of
setup and +0.025 ns of hold against the ±1.0 ns window at slow; spi_miso
meets the tester's strobe in shift by 0.030 ns; and the Liberty revision
below.

The flow, from synthesis to the ECO, times the standard cells on the kit's
own Liberty (revision 0.1.4); sign-off reads the copy that the kit's
OpenROAD platform carries (revision 0.1.3), whose tables read copy B's
paths about 0.2 ns faster. Sign-off also extracts the slow corner with 1.12
times the nominal capacitance. The ECO reads each corner's extraction as
sign-off does and keeps the kit's Liberty. On the final netlists the flat
timing check with the kit's revision 0.1.4 (`--liberty kit`) reads copy B's
update at -0.129 ns at slow (trial tenth-1, whose chip databases are byte for
byte tenth-2's), where sign-off reads +0.064 ns. The chip is signed off on
revision 0.1.3, which the sign-off command reads; on revision 0.1.4 copy
B's update would miss setup at slow by that 0.129 ns.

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

Release 1.0 is the design at commit `3355148`. The tag `v1.0` is on the
commit that records the release, whose flow, constraints, RTL and settings
are `3355148`'s. The release's figures come from run tenth-2, the clean
`make signoff` of `3355148` (above and `runs/tenth_pass.rst`), which gave `SIGNOFF PASS fit_engine: 28 passed` and
`SIGNOFF PASS chinook_acq: 30 passed`. The release bars, `signoff run
--release` on run tenth-2's build, each with its own output folder, gave
`SIGNOFF PASS fit_engine: 29 passed` and `SIGNOFF PASS chinook_acq: 31
passed`. The pending list (`signoff/pending`) is empty. The hand-off views
were built from the same build by `make handoff-views`; they are not
committed, and `make signoff` followed by `make handoff-views` on a clean
checkout of `v1.0` builds them again. The gate-level summaries of that build
are in `runs/handoff/`.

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
8) is part of that content, so changing it remakes every stage; the
databases themselves came out byte for byte the same at eight threads (run
ninth-5) and twelve (run tenth-2), and the chip's ECO at six (trial
tenth-1) and twelve.

The test command, which CI runs on every landing:

    bash scripts/ci.sh

It runs `signoff run --only lock,design,bench,mutants,coverage` at both
levels, the engine flow through placement, `signoff run --early` on the
placed engine and on the chip's synthesised netlist, and the floorplan rule
script with its self-test. It prints `N passed, N failed`.

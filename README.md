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

*Left: `chinook_acq` routed, run third-2: copy A north, copy B south, the two engines in the middle band with the template stack against their south edge and the middle band's logic above it, pads on all four sides. Right: `fit_engine` routed, run first-5 (second-2 has the same layout flow).*

The design is **not signed off**. `fit_engine` is routed to GDS and its
whole sign-off run passes every check (`SIGNOFF PASS fit_engine`, run second-2).
`chinook_acq` is routed to sealed GDS (run third-2) with 104 routing
violations left, and its whole sign-off run in every mode ended `SIGNOFF FAIL`: 16 checks
pass, and the rest are open items, or pending rows with nothing left under them,
which were then removed;
every miss is in `signoff/pending` with its figure. The fourth pass
(`runs/fourth_pass.rst`) has since changed the chip's flow, constraints and GDS
stage against those misses; the committed flow reaches global routing with
placed timing within the specification's bar, but it has not been routed to
GDS or signed off as a whole, so the chip's sign-off figures below are still
run third-2's.

## Targets and results

| target | limit | result | from |
| --- | --- | --- | --- |
| window interval, two engines | at most 16 cycles | 16.0 | chip bench, run `workload` |
| record latency, worst over all runs | at most 43 cycles | 43 (42 in `workload`) | chip bench, `LAT_MAX` over SPI |
| memory BIST, ten macros | at most 12,000 cycles | 10,244 | chip bench, run `bist` |
| fit iteration | 8 cycles | 8 | engine bench, every run |
| `fit_engine` setup / hold, extracted, slow / fast | at least 0 | +0.399 / +0.109 ns | sign-off, run second-2 |
| `fit_engine` DRC, LVS, antennas, routing | no error | clean | sign-off, run second-2 |
| `fit_engine` static IR drop | 1.0% | 0.045% | sign-off, run second-2 |
| `chinook_acq` timing, every mode | at least 0 | open: setup -0.95 ns (func, bist: template row into engine 0), -1.27 ns on `spi_miso` (shift); hold -0.042 ns (shift); host link -0.147 ns | sign-off, run third-2 |
| `chinook_acq` routing, LVS, antennas, DRC | no error | open: 104 routing violations and 11 shorts, 52 pad nets on TopMetal2, 93 antenna nets; 6 LVS shorts; DRC: fill density under the minimum and 13 metal width and space markers | sign-off, run third-2 |
| placed setup, slow corner, every mode | at least -0.43 ns (5% of the period) | chip -0.297 ns (host link; run third-2 -0.905 ns), engine -0.171 ns | flow's per-mode check, runs fourth-2 and second-2 |
| `chinook_acq` fill density, DRC | the deck's minimums | every density and coverage rule passes with the fill step; 13 routing width and space markers left | `signoff --only drc` on run third-2's GDS with the fill step |
| `chinook_acq` static IR drop | 2.0% | within the limit (the check passes) | sign-off, run third-2 |
| flat timing, every mode | at least 0 | open: setup -2.27 ns (a scan path the flat session does not cut), hold -0.07 ns | `flat_timing.sh`, run third-2 |
| core utilisation at RTL freeze | 52% | 48.0% after routing; the passages set the core | `check_utilisation.py`, run third-2 |
| scan chains, chip | eight, within 10% | 847 to 848 flops (0.1%), shift passes through all eight on the final netlist | `check_chains.py`, `scan_shift.py`, run third-2 |
| four-state, chip netlist | no unknown control output | passes on the final netlist | `four_state.py`, run third-2 |
| die | portrait | 2,965 x 2,960 um (8.78 mm2), 5 um wider than tall | chip floorplan, run third-2 |
| mutants, chip / engine | 26 of 30, 14 of 20 | 27/30 and 19/20; 28/30 and 15/20 | `signoff --only mutants`, survivors in `tb/README.rst` |
| coverage, chip / engine | 90% lines and branches | 99.3% and 97.2%; 99.1% and 94.4% | `signoff --only coverage` |

Bench, mutant and coverage figures come from `signoff run --only
design,bench,mutants,coverage` on the commit that carries this README. The
layout figures come from the runs in `runs/runs.rst`, described in
`runs/first_pass.rst`, `runs/second_pass.rst`, `runs/third_pass.rst` and
`runs/fourth_pass.rst`. Run third-2 is the chip built from synthesis on commit
`d44ef15`; its sign-off run read the flow's outputs of that commit. Run
fourth-2 is the chip of this commit's flow with routing blockages over the SRAMs
added, which were then left out, up to detailed routing.

## Status

Closed: the specification, its interface specification and its Fit engine
section (all under `doc/`), the reference model and its cases, the full RTL
with both testbenches passing, the flow from synthesis to GDS at both levels
(clock trees, routing, antenna repair, fill, seal ring, stream-out, hand-off
views), the engine's whole sign-off run, the chip's floorplan routed globally
without overflow, the chip's whole sign-off run in every mode with DRC and
LVS (run third-2), and the chip's scan shift, chain, four-state and
utilisation checks on its final netlist.

Open: a routed, signed-off chip from the committed flow. Run third-2's misses
each have a change in the flow, the constraints or the GDS stage
(`runs/fourth_pass.rst`): an early clock tap for the template macros, buffered
falling-edge clocks and `test_mode` net, setup repair in shift, the host link's
root and leaf buffers, chains that start with the engines, the exceptions named
by the `host_clk` port, bounds on the scan inputs, and an own fill step. Only the
constraints and the fill were checked by sign-off, on run third-2's outputs. Still
open with no change made: the host link window at sign-off, the shift mode's
core_clk port skew, the detailed router's shorts over the band macros,
antennas left by the route, the pad nets on TopMetal2 against the locked top
layer, flat timing, the utilisation that the routing passages hold under 52%,
and the portrait die. `signoff/pending` lists every open item with its figure.

The first synthesis came out far above the plan's estimate of about 31,000
cells: each engine is 19,745 cells (18,309 without buffers and ties) and the
chip level 18,332 (16,765), about 57,800 in all. The plan keeps
`NUM_ENGINES` at 2, and neither pads nor cuts the function. At 52%
utilisation this makes the core wider than it is tall, so the die is not
portrait.

## RTL freeze

The RTL is frozen at commit `43b2377`, the last change that the first full pass called
for (event counters that take their increments one cycle late). From here every RTL change
gives its reason from a report, a review or a failing test. Coverage at freeze is 99.3% of
lines and 97.2% of branches at the chip, 99.1% and 94.4% in the engine, and CI checks it.
At freeze the core was 2,209 x 2,050 um, set for 52% utilisation, and the die 2,919 x 2,760 um,
8.06 mm2 (run first-6). The second full pass widened the floorplan's routing passages, since
the first could not be routed, and the die is now 2,965 x 2,960 um, 8.78 mm2, with a core of
2,254.6 x 2,250 um that cells plus macros fill to 45.8% at placement (runs second-3 and third-2); the
specification's Floorplan section derives it.

RTL changes after freeze:

| commit | change | reason |
| --- | --- | --- |
| `273ecfa` | the baseline restorer's step in one carry-save layer and one adder, proved equal to the old step | the step loop missed by 0.27 ns after the clock tree and 1.69 ns at global routing in the floorplan trials (`runs/second_pass.rst`) |

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `chinook_acq` is the chip with its pads |
| `tb/` | the engine and chip testbenches; `tb/gate/` the scan-shift and four-state benches |
| `model/` | the Python reference model and `gen_cases.py`, which writes `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `designs/`, `signoff/` | design descriptions and sign-off settings; the limits files are locked |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and the layout pictures |
| `scripts/` | CI, the floorplan rules, and the project's own checks (scan shift, four-state, flat timing, utilisation, chains) |

## Building and testing

The tools the project needs are installed on the build machine: `signoff`
(the sign-off command), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 PDK in
`$PDK_ROOT` with the OpenROAD flow scripts' platform in `$FLOW_HOME`, whose
stream-out script and KLayout technology the GDS stage uses where they lie.

    make gds LEVEL=fit_engine        # engine to GDS, one stage per checkpoint in build/fit_engine
    make views LEVEL=fit_engine      # its LEF and Liberty for each corner, one session each
    make gds LEVEL=chinook_acq       # the chip to sealed GDS, the engine first
    make handoff LEVEL=chinook_acq   # GDS, LEF, Liberty, netlist, SPEF, SDC and pin map
    make signoff                     # both levels from a clean checkout, sign-off and the project checks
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

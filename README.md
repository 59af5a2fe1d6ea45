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

*Left: `chinook_acq` routed, run tenth-2: copy A north, copy B south, the two engines in the middle band with the template stack against their south edge and the middle band's logic above it, pads on all four sides. Right: `fit_engine` routed, run fifth-0 (rebuilt the same in runs eighth-4, ninth-5, tenth-2, eleventh-2 and twelfth-1). Run eleventh-2's chip, with each bank's macros in a column, is `runs/chinook_acq_eleventh_final.png`.*

Release 1.0 is **signed off** at both levels, with the standard cells read
from the copy of the cell Liberty that the kit's OpenROAD platform carries
(revision 0.1.3): run tenth-2, `make signoff THREADS=12` on a fresh clone of
commit `3355148`, gives `SIGNOFF PASS fit_engine` and `SIGNOFF PASS
chinook_acq`, and `signoff run --release` on its build passes at both levels
(Release, below). It stays the signed-off release.

Release 1.1, the same function signed off on the kit's own cell Liberty
(revision 0.1.4), is **not made**: the chip is not signed off on it after
three attempts (trial eleventh-1 and run eleventh-2 in the eleventh pass,
run twelfth-1 and its trials in the twelfth). Every corner of both sign-off
configurations and every stage of the flow read that revision, from the
kit's `libs.ref`. The last whole run, eleventh-2 (`make signoff THREADS=12`
on a fresh clone of commit `8a8e1fe`), gives `SIGNOFF PASS fit_engine: 28
passed` and `SIGNOFF FAIL chinook_acq: 27 passed; failed: slack, clocks,
electrical`; run twelfth-1, of the current flow, stopped in the chip's ECO
stage (Status, below). The misses stand in `signoff/pending` with their best
figures and causes.

`chinook_acq` is routed to sealed GDS on its portrait die of 2,802 x 2,922
um (8.19 mm2, within the specification's 8.33 mm2).

## Targets and results

The release 1.0 column comes from run tenth-2 (commit `3355148`, cell
Liberty revision 0.1.3), the other from run eleventh-2 (commit `8a8e1fe`,
revision 0.1.4); both are whole `make signoff` runs from an empty build
folder. No whole run of the current flow finished in the twelfth pass; its
figures are in the Status section and `runs/twelfth_pass.rst`.

| target | limit | release 1.0, run tenth-2 | run eleventh-2 | from |
| --- | --- | --- | --- | --- |
| window interval, two engines | at most 16 cycles | 16.0 (RTL); 16.00 on the final netlist | 16.0 (RTL); 16.00 on the final netlist | chip bench, run `workload`; `workload_gate.py` |
| record latency, worst over all runs | at most 43 cycles | 43 (RTL, also with late synchronisers); 42 on the final netlist | 43 (RTL); 42 on the final netlist | chip bench, `LAT_MAX` over SPI; `workload_gate.py` |
| windows at one per 16 cycles | none dropped; sooner ones dropped and counted | none dropped with synchronisers on time; with late synchronisers 0 to 2 of 2,183 dropped and counted (run `metastable`, seeds 1 to 9) | as 1.0 (the RTL is unchanged) | chip bench |
| memory BIST, ten macros | at most 12,000 cycles | 10,244 on the final netlist, a fault flagged on each macro in turn | 10,244 on the final netlist, a fault flagged on each macro in turn | `bist_gate.py` |
| fit iteration | 8 cycles | 8 | 8 | engine bench |
| `fit_engine` setup / hold, extracted, slow / fast | at least 0 | +0.469 / +0.090 ns | +0.313 / +0.062 ns | sign-off |
| `fit_engine` DRC, LVS, antennas, routing | no error | clean | clean | sign-off |
| `fit_engine` static IR drop | 1.0% | 0.054% | 0.054% | sign-off |
| die | portrait, at most 8.33 mm2 | 2,802 x 2,922 um, 8.19 mm2 | the same | sign-off |
| chip setup, extracted, slow | at least 0 | +0.030 ns (spi_miso in shift); copy B's update +0.064 ns; host link +0.091 ns | **-1.408 ns** (frame FIFO, 82 endpoints); copy B's update -0.504 ns, copy A's +0.211 ns; spi_miso +0.592 ns; host link +0.036 ns | sign-off |
| chip hold, extracted | at least 0 | +0.025 ns at the host link outputs (slow); +0.044 ns in shift (fast) | **-0.037 ns** at the host link outputs (slow); **-0.091 ns** in shift (fast) | sign-off |
| chip routing, LVS, DRC, antennas | no error | clean | clean | sign-off |
| chip clocks | adc_clk 0.6 ns, core_clk in shift 1.2 ns, slew 150 ps | adc_clk 0.35 ns; core_clk in shift 1.1998 ns; slew 135 ps | adc_clk 0.37 ns; **core_clk in shift 1.708 ns**; **slew 194 ps** at a lock-up latch | sign-off |
| chip slew, capacitance, fanout | kit limits | pass | **slew at two macro pins of `u_hist_b_0` and 65.6 fF at one of `u_tpl_0`** | sign-off |
| chip static IR drop | 2.0% | 0.72% (VDD), 0.64% (VSS) | 0.80% | sign-off |
| flat timing, final netlists | at least 0 | setup +0.064 ns in func and bist, +0.030 ns in shift; hold +0.060 / +0.044 ns | **setup -1.408 ns** in func and bist (the frame FIFO, as at the level), +0.592 ns in shift; hold +0.051 ns in func and bist, **-0.091 ns in shift** | `flat_timing.sh` |
| core utilisation | 52% | 51.95% by the project's count | **52.08%** by the project's count, 0.08% over (ECO and hold buffers) | `check_utilisation.py` |
| scan | eight balanced chains | 860 to 878 flops (2.1%), shift and capture pass on the final netlists | 860 to 878 flops (2.1%), shift and capture pass on the final netlists, chain order passes | `scan_shift.py`, `check_chains.py` |
| mutants, chip / engine | 26 of 30, 14 of 20 | 27/30 and 20/20; 29/30 and 17/20 | as 1.0 (the RTL and benches are unchanged) | sign-off; survivors in `tb/README.rst` |
| coverage, chip / engine | 90% lines and branches | chip 99.5% and 97.5%; engine 99.1% and 94.4% | the same | sign-off |

## Status

Closed: the specification with its interface specification and Fit engine
section (all under `doc/`), the reference model and its cases, the full RTL
with both testbenches, the flow from synthesis to sealed GDS at both levels
with spare cells and the ECO stage, a portrait chip die within the
specification's die area at 52% of its content, and release 1.0, signed off
at both levels on the cell Liberty revision 0.1.3
(`runs/tenth_pass.rst`).

The eleventh pass (`runs/eleventh_pass.rst`) moved sign-off and the flow to
the kit's own cell Liberty, revision 0.1.4, named in each sign-off corner and
in `flow/common.tcl`; the ECO stage, the engine's views, the flat timing
check and the what-if script read the same files. On it, release 1.0's build
fails setup by 0.129 ns in copy B's histogram update and the host link's hold
by 0.015 ns at slow (run eleventh-0). What changed, and what it gave:

- Copy B's update, measured: the failing stage is the one-cycle add inside
  the copy, from the forwarding and read capture registers to the write
  register, spread over about 1,570 um of channel between the two macros of
  one bank, 785 um apart. Each bank's two halves now face each other across
  the channel (even bank west, odd bank east), so a bit's pins line up. In
  trial eleventh-1 setup inside the chip passed with +0.155 ns and neither
  copy's update was among the worst paths; in run eleventh-2 copy A's update
  passes with +0.211 ns and copy B's misses by 0.504 ns, behind a read
  capture register whose output also drives the read-out path to the east
  end through a buf_1.
- The ECO stage no longer names instances. It takes out single-load buffers
  on paths below 0.05 ns by rule, repairs hold and electrical limits again on
  its routed result, and places the host link's window by timing each size
  of out_clk's select buffer and edge mux on the routed chip.
- Global routing's congestion report, which runs wrote as `\005` and
  `_..._p_odb__dbRow` in the working folder, lands under the level's
  reports, and an overflow left by an incremental route makes the stage route
  again in full and then stop. Run eleventh-2 ended global routing without
  overflow.
- The host clock mux is placed beside the host_clk pad, and core_clk's pad
  drives a root buffer of its own. Both had been left to the placer and the
  tree builder, and trial eleventh-1 lost both.

The twelfth pass (`runs/twelfth_pass.rst`) is the third attempt on
revision 0.1.4. Read again on run eleventh-2's databases, its setup misses
(the frame FIFO, -1.408 ns, and copy B's update, -0.504 ns) came from buf_1
chains that the ECO's resizer put on nets which reach the fanout limit of 8
only with their antenna diodes, which sign-off does not count; its spread in
shift from a leaf buffer that the ECO's clock net split gave a buffer of its
own; its host link hold from a select leaf sized buf_16 by name; and its
utilisation from a core sized at 52.0% whose rows come out one row short.
What changed:

- ECO: the resizer's fanout buffers are taken out again and nets over the
  limit without their diodes get one buffer each; the clock net split moves
  only the registers over the slew limit, also behind an inverter; the test
  modes' hold is listed again on the routed result, with delay cells beside
  macro pins; capacitance is held 10% inside its limits; the host link's
  data select leaves are sized by timing every combination at slow for each
  out_clk pair.
- Floorplan: four bits of a register share a tie cell (2,270 of 4,706 tie
  cells go), and the core is sized at 51.5%.
- Global routing: one unit of overflow in a gcell of capacity 0 beside a
  macro pin of its net (the tie net of `u_hist_b_2`'s A_BIST_BM[0], at the
  macro's corner) is named and passed on to the detailed route; any other
  overflow stops the stage.

Run twelfth-1 (`make signoff THREADS=12` on a fresh clone of `2c89f93`)
built the engine byte for byte as before, and the chip with its new
floorplan (content 2.449 mm2, the same die) through its detailed route,
which left 503 violations at the template stack's west corners that the
ECO's route then cleared. On the ECO's own view setup read +0.350 ns
before it and +0.023 ns after its route. The stage then stopped with
GRT-0116: the route of its repairs on the route met the unit of overflow
that global routing had passed on, before the ECO's own rule was read. The
ECO's routes now take the same rule (`49cde2c`). Run twelfth-1 has no final
chip database, so neither the chip's sign-off nor the project's checks on
it ran. Trial twelfth-2, that ECO on twelfth-1's routed chip, passed the same
overflow on to its detailed routes, which ended without violations, and
read setup +0.341 ns and hold +0.006 ns on its own view after the repairs
on the route; its link step, the stages after it and sign-off did not
finish within the pass.

Open (`signoff/pending`): the chip's sign-off on the current flow; core_clk's
spread in shift (1.443 ns on eleventh-2's chip with the new ECO rules, trial
twelfth-0, where the ECO's route of a split copy B clock net doubled its
capacitance); hold in shift where the ECO's delay cell rule leaves a path
(-0.437 ns in twelfth-0); the project's flat timing and utilisation on a
final database of the current flow. Three attempts were made on revision
0.1.4; release 1.0 remains the signed-off release, on revision 0.1.3.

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

Release 1.1 is not made: its sign-off on the kit's cell Liberty revision
0.1.4 fails at the chip after three attempts (runs eleventh-2 and
twelfth-1, Status above), so no `v1.1` tag exists and the commits after
`v1.0` are work towards it.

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
stream-out script, KLayout technology, bond pad view and extraction rules
the flow uses where they lie. The standard cells' Liberty is the kit's own,
revision 0.1.4, in `$PDK_ROOT/ihp-sg13g2/libs.ref`, for sign-off and every
stage alike; the v1.0 checkout signs off on the platform's copy, revision
0.1.3.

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

# Chinook-ACQ

Chinook-ACQ is the acquisition chip of a time-of-flight mass spectrometer,
in IHP SG13G2. It takes two 10-bit ADC samples per word at 200 MS/s,
restores the baseline, opens an 8-sample window on each pulse and fits up to
four ions per window against a stored single-ion template in one of two fit
engines. Each ion is split by its centroid between two bins of a 2,048-bin
histogram held in two swapped copies of SRAM. The host gets a record per
window and histogram frames over a 16-bit DDR link, and reaches the
registers, templates and memory BIST over SPI. The core runs at 117.5 MHz.

<img src="runs/chinook_acq_sixteenth_final.png" width="320" alt="chinook_acq routed"> <img src="runs/fit_engine_final.png" width="110" alt="fit_engine routed">

*Left: `chinook_acq` routed, run sixteenth-4 (release 1.2.1: release 1.1's layout, `runs/chinook_acq_fourteenth_final.png`, with release 1.2's 49 nets and release 1.2.1's 9 nets routed again): copy A north, copy B south, each bank's two halves facing each other across its channel, the two engines in the middle band with the template stack against their south edge and the middle band's logic above it, pads on all four sides, the core at 51.2%. Right: `fit_engine` routed, run fifth-0 (rebuilt the same in runs eighth-4, ninth-5, tenth-2, eleventh-2, twelfth-1, thirteenth-1, thirteenth-2, fourteenth-3 and fifteenth-10; run sixteenth-4 gives its sign-off figures again). Release 1.0's chip, run tenth-2, is `runs/chinook_acq_final.png`.*

Release 1.2.2 is **not signed off**, and release 1.2.1 (tag `v1.2.1`, below) stays the
signed-off release. Release 1.2.2 is release 1.2.1's RTL and ECO changes on a base laid out
again to mend three faults of release 1.2.1's GDS that the chip's sign-off does not show, since
it reads each engine inside the chip as a checked black box and leaves out the kit's extra and
recommended rules on a design of this size: antenna ratios on nets into the engines' and SRAMs'
inputs, counted with the macros' own metal and gates; the engine's TopMetal2 fill within 3 um
of the chip's straps over it (TM2Fil.c); and the core's rings 4 um apart beside a 10 um
TopMetal2 line (TM2.bR). The flow of this commit puts an antenna diode beside each macro input
pin and beside each cell that a macro drives, the engine keeps no TopMetal2 fill and the chip
fills that layer over it, and the rings stand 5 um apart (the specification, sections Floorplan
and Antennas and fill at the macros). Two checks of the project read the chip's GDS flat:
`scripts/check_antenna_gds.py` (the kit's antenna deck with a diode counted from the layer that
joins it) and `scripts/flat_drc.py` (the kit's main deck with recommended rules and the extra
rules on windows cut from it). On a GDS made from the new base's route (trial seventeenth-4)
the rings and engines show no TM2.bR or TM2Fil.c marker, and the antenna check fails on three
nets that the route stage's own check also leaves. The new base has not come through the
chip's ECO stage: its route did not converge, with 216 violations after ten iterations, 222 of
224 at the two ends of the template macro `u_tpl_0`, and was stopped (run seventeenth-5). `make
signoff` on this commit therefore does not reach sign-off. What ran and
what is open is in Status and Known issues below (`runs/seventeenth_pass.rst`).

Release 1.2.1 is **signed off** at both levels. It is a second metal-only ECO, on release 1.2,
that makes the chip ignore `BIST_CTRL.START` while a read-out is in progress
(`READOUT_BUSY` high), as the interface specification's Memory BIST section
requires: in release 1.2 a start written after acquisition was disabled but
before the last frame's read-out ended ran March C- on the copy being read
out, and the host received test data in place of the frame. Four spare cells
(an inverter, a NOR2 and an inverter pair) gate the start condition with
`readout_busy`, with every cell, base layer and other wire of release 1.2
left as it was (the specification, section Release 1.2.1 metal ECO;
`runs/sixteenth_pass.rst`). `REVISION` still reads 0x0000_0102. Run
sixteenth-4, `make signoff THREADS=12` at commit `85456a0`, in a tree whose
layout stages it found up to date from the same files (the record says which
invocation made each), gives `SIGNOFF PASS fit_engine: 28 passed` and
`SIGNOFF PASS chinook_acq: 31 passed`, the chip with its `frozen` check
against release 1.2, `equiv` against the resynthesised 1.2.1 RTL and `rtl`
against that RTL. Every project check passes on its final databases, and
`signoff run --release` on its build passes at both levels (Release, below).

Release 1.2 is **signed off** at both levels on the kit's standard-cell Liberty, revision
0.1.4, as release 1.1. It is a metal-only ECO on release 1.1 that adds
`IRQ_STATUS` and `IRQ_MASK` bit 3 (`WIN_DROP`, a window dropped at dispatch)
and a `REVISION` register at 0x1A (0x0000_0102), built from 22 of the chip's
spare cells with every cell, base layer and other wire of release 1.1 left as
it was (the specification, section Release 1.2 metal ECO;
`runs/fifteenth_pass.rst`). Run fifteenth-10, `make signoff THREADS=12` on a
fresh clone of commit `e54b811` from an empty build folder, rebuilds release
1.1's engine and chip from this repository's unchanged RTL and flow, makes the
ECO on that chip, and gives `SIGNOFF PASS fit_engine: 28 passed` and `SIGNOFF PASS chinook_acq: 31
passed`, the chip with its `frozen` check, `equiv` against the
resynthesised 1.2 RTL and `rtl` against that RTL. Every project check passes
on its final databases, the chains check after a rule change: in the run it
failed on the two spare flops that the ECO took into the logic, and with the
rule for such spares it passes on the same build (below). `signoff run
--release` on its build passes at both levels (Release, below).

Release 1.1 is **signed off** at both levels on the kit's own standard-cell
Liberty (revision 0.1.4), which every corner of both sign-off configurations
and every stage of the flow read from the kit's `libs.ref`: run
fourteenth-3, `make signoff THREADS=12` on a fresh clone of commit `07907af`
from an empty build folder, with the ECO stage, the final stage and the
pending list of commit `25422cd` pulled in before those stages ran, gives
`SIGNOFF PASS fit_engine: 28 passed` and `SIGNOFF PASS chinook_acq: 30
passed`, every project check passes on its final databases, and `signoff
run --release` on its build passes at both levels (Release, below).

Release 1.0 stays as the previous release, signed off on the copy of the
cell Liberty that the kit's OpenROAD platform carries (revision 0.1.3): run
tenth-2, `make signoff THREADS=12` on a fresh clone of commit `3355148`.

`chinook_acq` is routed to sealed GDS on its portrait die of 2,802 x 2,922
um (8.19 mm2, within the specification's 8.33 mm2).

## Targets and results

The release 1.1 column comes from run fourteenth-3 (a fresh clone of commit
`07907af` from an empty build folder, with `25422cd` pulled in before its
chip ECO; revision 0.1.4). Its record is `runs/fourteenth_pass.rst`. The
release 1.2 column comes from run fifteenth-10 (a fresh clone of commit
`e54b811` from an empty build folder, in one run; `runs/fifteenth_pass.rst`),
and the release 1.2.1 column from run sixteenth-4 (`make signoff` of commit
`85456a0` in a tree whose layout stages were up to date;
`runs/sixteenth_pass.rst`). Release 1.0's figures, from run tenth-2 on the
cell Liberty revision 0.1.3, are in the table of this file at commit
`1dceeed`.
The chip's DRC and antenna rows are sign-off's, which reads each engine as a
checked black box and leaves out the kit's extra and recommended rules at this
size; the faults in the same layouts that it does not show are under Known
issues.

| target | limit | release 1.1, run fourteenth-3 | release 1.2, run fifteenth-10 | release 1.2.1, run sixteenth-4 | from |
| --- | --- | --- | --- | --- | --- |
| window interval, two engines | at most 16 cycles | 16.0 (RTL); 16.00 on the final netlist | 16.0 (RTL); 16.00 on the final netlist | 16.0 (RTL); 16.00 on the final netlist | chip bench, run `workload`; `workload_gate.py` |
| record latency, worst over all runs | at most 43 cycles | 43 (RTL); 42 on the final netlist | 43 (RTL); 42 on the final netlist | 43 (RTL); 42 on the final netlist | chip bench, `LAT_MAX` over SPI; `workload_gate.py` |
| windows at one per 16 cycles | none dropped; sooner ones dropped and counted | none dropped with synchronisers on time; with late synchronisers 0 to 2 of 2,183 dropped and counted (run `metastable`, seeds 1 to 9; release 1.0's figures, the RTL being unchanged) | as 1.1 (the datapath RTL is unchanged) | as 1.1 (the datapath RTL is unchanged) | chip bench |
| memory BIST, ten macros | at most 12,000 cycles | 10,244 on the final netlist, a fault flagged on each macro in turn | 10,244 on the final netlist, a fault flagged on each macro in turn | 10,244 on the final netlist, a fault flagged on each macro in turn | `bist_gate.py` |
| fit iteration | 8 cycles | 8 | 8 | 8 | engine bench |
| `fit_engine` setup / hold, extracted, slow / fast | at least 0 | +0.313 / +0.062 ns | +0.313 / +0.062 ns (release 1.1's engine, rebuilt byte for byte) | +0.313 / +0.062 ns (release 1.1's engine) | sign-off |
| `fit_engine` DRC, LVS, antennas, routing | no error | clean | clean | clean | sign-off |
| `fit_engine` static IR drop | 1.0% | 0.054% | 0.054% | 0.054% | sign-off |
| die | portrait, at most 8.33 mm2 | the same | the same | the same | sign-off |
| chip setup, extracted, slow | at least 0 | +0.030 ns at the host link outputs (`out_data[12]`); inside the chip +0.283 ns (event counters), neither copy's update among the worst paths; spi_miso in shift +0.494 ns | +0.030 ns at the host link outputs (`out_data[12]`), as 1.1; inside the chip +0.260 ns (event counters, 0.023 ns below 1.1, where the new wires pass their nets); the new paths +1.741 ns at least; spi_miso in shift +0.488 ns | +0.030 ns at the host link outputs (`out_data[12]`), as 1.1; inside the chip +0.260 ns, as 1.2; release 1.2.1's new paths +2.400 ns at least | sign-off |
| chip hold, extracted | at least 0 | +0.006 ns at the host link outputs (slow, `out_data[8]`); +0.051 ns in func, bist and shift (fast); +0.167 ns inside the chip at slow | +0.006 ns at the host link outputs (slow, `out_data[8]`), as 1.1; +0.051 ns in func, bist and shift (fast); the new paths +0.522 ns at least in func and bist, +0.076 ns in shift (fast) | +0.006 ns at the host link outputs (slow, `out_data[8]`), as 1.1; +0.051 ns in func, bist and shift (fast); release 1.2.1's new paths +0.526 ns at least (fast) | sign-off |
| chip routing, LVS, DRC, antennas | no error | clean | clean | clean | sign-off |
| chip clocks | adc_clk 0.6 ns, core_clk in shift 1.2 ns, slew 150 ps | adc_clk 0.355 ns; core_clk in shift 1.106 ns (an early SPI register); slew 135 ps | adc_clk 0.355 ns; core_clk in shift 1.102 ns (an early SPI register); slew 135 ps | adc_clk 0.355 ns; core_clk in shift 1.101 ns (an early SPI register); slew 135 ps | sign-off |
| chip slew, capacitance, fanout | kit limits | pass | pass | pass | sign-off |
| chip static IR drop | 2.0% | 0.74% (VDD), 0.79% (VSS) | 0.74% (VDD), 0.79% (VSS) | 0.74% (VDD), 0.79% (VSS) | sign-off |
| flat timing, final netlists | at least 0 | setup +0.029 ns in func and bist, +0.494 ns in shift; hold +0.051 ns in every mode | setup +0.029 ns in func and bist, +0.488 ns in shift; hold +0.051 ns in every mode | setup +0.029 ns in func and bist, +0.488 ns in shift; hold +0.051 ns in every mode | `flat_timing.sh` |
| core utilisation | 52% | 51.20% by the project's count | 51.20% by the project's count (no cell added) | 51.20% by the project's count (no cell added) | `check_utilisation.py` |
| scan | eight balanced chains | 860 to 878 flops (2.1%), nine lock-up latches, shift and capture pass on the final netlists, chain order passes | 860 to 878 flops (2.1%), nine lock-up latches, shift and capture pass on the final netlists; the two spare flops taken stay off the chains (chain order passes with the rule for taken spares, below) | 860 to 878 flops (2.1%), nine lock-up latches, shift and capture pass on the final netlists; 1.2.1's four cells feed a chain flop (`bist_start_pulse`); chain order passes | `scan_shift.py`, `check_chains.py` |
| mutants, chip / engine | 26 of 30, 14 of 20 | 27/30 and 20/20; 29/30 and 17/20 (release 1.0's, the RTL and benches being unchanged) | 27/30 and 20/20 (none drawn in the new lines), 26/26 in the new logic (`irq_mutants.py`); engine 29/30 and 17/20 | 27/30 and 19/20 (none drawn in the changed start line), 6/6 in the BIST start condition (`bist_start_mutants.py`), 26/26 in 1.2's logic; engine 29/30 and 17/20 | sign-off; survivors in `tb/README.rst` |
| coverage, chip / engine | 90% lines and branches | the same | chip 99.5% and 97.5%; engine 99.1% and 94.4% | chip 99.5% and 97.5%; engine 99.1% and 94.4% | sign-off |
| metal-only change | no cell added, removed, moved or resized; base layers, placement, clock tree, pins and outline kept | \- | 0 added, removed, moved or resized; 22 spares taken; 50 nets rerouted by sign-off's count, and by the ECO's own 22 new nets and 27 of 1.1's whose pins changed, with no other wire changed; base layers, placement, clock tree, pins, outline and TopVia1 to TopMetal2 unchanged | on release 1.2: 0 added, removed, moved or resized; 4 spares taken; 10 nets rerouted by sign-off's count, and by the ECO's own 4 new nets and 5 of 1.2's whose pins changed, with no other wire changed; base layers, placement, clock tree, pins, outline and TopVia1 to TopMetal2 unchanged | sign-off `frozen`; `eco_layers.py` |
| interrupt bit and `REVISION` | every run of the interrupt bench passes | \- | 8 of 8 runs on run fifteenth-10's final netlist, and on the RTL and the resynthesised netlist before it; all 8 fail on 1.1's final netlist; 26 of 26 mutants of the new logic caught; the saturated counter's case proved | 8 of 8 runs on run sixteenth-4's final netlist | `irq_gate.py`; `irq_mutants.py`; `irq_saturation.py` |
| BIST start during a read-out | ignored, and the frame arrives with its ions (interface specification, Memory BIST) | the same start condition as 1.2 | taken: runs held and running of the BIST start bench fail on its RTL and on its final netlist (run sixteenth-4's self-test) | ignored: 4 of 4 runs on run sixteenth-4's final netlist and on the RTL; 6 of 6 mutants of the start condition caught | BIST start bench; `bist_readout_gate.py`; `bist_start_mutants.py` |

## Status

Closed: the specification with its interface specification and Fit engine
section (all under `doc/`), the reference model and its cases, the full RTL
with both testbenches, the flow from synthesis to sealed GDS at both levels
with spare cells and the ECO stage, a portrait chip die within the
specification's die area at 52% of its content, release 1.0, signed off
at both levels on the cell Liberty revision 0.1.3
(`runs/tenth_pass.rst`), and release 1.1, signed off at both levels on the
kit's own revision 0.1.4 (`runs/fourteenth_pass.rst`), release 1.2
(`runs/fifteenth_pass.rst`) and release 1.2.1 (`runs/sixteenth_pass.rst`),
each a metal-only ECO on the release before it and signed off at both
levels.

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

The twelfth pass (`runs/twelfth_pass.rst`) is the third attempt. Read again
on run eleventh-2's databases, its setup misses came from buf_1 chains that
the ECO's resizer put on nets which reach the fanout limit of 8 only with
their antenna diodes; the ECO takes them out again and buffers by fanout
without the diodes. The clock net split moves only the registers over the
slew limit, the test modes' hold is listed again on the routed result, the
host link's data select leaves are sized by timing, four bits of a register
share a tie cell, the core is sized at 51.5%, and one unit of global routing
overflow in a gcell of capacity 0 beside a macro pin of its net is named
and passed on to the detailed route (any other overflow stops the stage).
Its run, twelfth-1, stopped in the chip's ECO stage (GRT-0116).

The thirteenth pass (`runs/thirteenth_pass.rst`) ran that ECO to sign-off
for the first time, on twelfth-1's routed chip (trial thirteenth-0), and
read each miss on its path. What changed:

- ECO route: a cell whose only change is the net on some of its pins has
  only those nets routed again. A delay cell on one histogram macro pin had
  rerouted every net of the macro, and one on a register's scan input its
  clock net; the ECO's first route went from 3,396 nets to 378, and
  core_clk's spread in shift from 1.443 ns (trial twelfth-0) to 1.043 ns
  (run thirteenth-1).
- Scan order: a synchroniser's first stage no longer ends its clock tree's
  group of flops, where a lock-up latch had followed `u_spi.u_ack_sync`'s
  and failed sign-off's crossings check.
- ECO repairs: the pads' core outputs are held to the I/O Liberty's 1.2 ns;
  the repairs on the route buffer macro inputs and drivers with no stronger
  size too; the host link step runs again on its own routed result, up to
  three rounds, since the route of its changed cells moved the window by
  up to 0.036 ns; where it changed cells, the repairs on the route run once
  more, with the shift mode's late registers listed again; and a test-mode
  hold miss gets its delay cells where the functional setup, timed with
  them, keeps the ECO's setup margin, not only where it leaves 1 ns a cell.

Run thirteenth-1 (a fresh clone of `555806a` with the ECO route rule)
failed crossings, the pads' slew and, at the host link and in shift, hold;
its spread in shift passed at 1.043 ns. Run thirteenth-2 (a fresh clone of
`4efe7b9` with the ECO of `e1d5c05`) passed crossings, the host link (+0.023
ns setup, +0.008 ns hold at slow), DRC, LVS, antennas and IR drop, and
failed hold in shift (-0.530 ns at fast, `u_spi.cmd_data` to
`u_reg_file.tpl_row` bits, left by the delay cell rule), core_clk's spread
in shift (1.455 ns at slow: the ECO split `u_tpl_1`'s collar clock net, and
its route of the net came out at 0.683 pF against 0.312 pF before) and one
capacitance (640 fF, a flop whose Q net the ECO's route took from 0.275 to
0.644 pF after sizing it). The ECO of `43a1dab` and `5a24f27`, run on a copy
of thirteenth-2's build from its ECO stage (thirteenth-4), met hold in shift
and the capacitance, and brought the spread to 1.241 ns; it failed setup by
0.322 ns at the one template row bit whose three hold delay cells its own
timing, on the resizer's placement estimate, had kept at +0.211 ns.

The fourteenth pass (`runs/fourteenth_pass.rst`), the fifth attempt, found
where the ECO's long reroutes came from. The ECO's global router started with
every routed net's wires as its obstructions and then routed the changes: in
run thirteenth-2 that took the level-5 core_clk net above the template row
registers from 2,520 to 5,378 um of guides, which made those registers late
in shift (the hold misses of 0.5 ns there), and `u_tpl_1`'s collar leaf round
engine 0 (the spread). The same changes routed in a session of their own came
out at about the old lengths. What changed:

- ECO route: every net's wire is set aside while the global router starts and
  routes the changes, and put back before the detailed route; the first
  route's layer adjustments are off there; one unit of overflow at a unit of
  no capacity that holds a pin of its own net goes on to the detailed route.
  Each route lists the nets whose guides grow past 1.5 times their old
  extent and 200 um; in run fourteenth-3 none did.
- Hold in the test modes: the delay cells go in front of the pin of the
  missing path with the most functional setup slack, so that they delay the
  short test-mode path and not the functional path through the same
  register (run thirteenth-4 missed setup by 0.322 ns behind cells at the
  endpoint).
- Fill: the chip's fill over the engines, 4,484 TopMetal2 shapes that met
  the engines' own fill in a flat check of the merged GDS, is taken out again.
- The repairs on the route buffer a macro output over its capacitance limit,
  which trial fourteenth-2 failed at one template macro pin (66.6 fF against
  64 fF).

Run fourteenth-3 passes sign-off at both levels and every project check, and
the release bars (Release, below).

The fifteenth pass (`runs/fifteenth_pass.rst`) made release 1.2 as a
metal-only ECO on release 1.1, the first change of function after a release.
What it took:

- The RTL change is a patch (`eco/reg_file.patch`) that `make` applies to a
  copy of the RTL, so `rtl/` and `flow/` stay release 1.1's and rebuild its
  database, and `make signoff` of 1.1's commit still builds 1.1. The change
  was mapped to gates by hand on 1.1's final netlist (`eco/release_1_2.tcl`),
  reusing the register file's own decodes and write strobes, and checked by
  simulation against the netlist before the ECO ran; sign-off's equivalence
  check proves the result against the resynthesised 1.2 RTL.
- The ECO (`eco/metal.tcl`) wires 22 spare cells into the change, two of them
  spare scan flops on leaves of the register file's own clock tree, and routes
  only the nets whose pins changed, with every other net's wire held `FIXED`
  so that the detailed router's search and repair cannot move it (with the
  wires `ROUTED`, trial fifteenth-0 rerouted an untouched net into an antenna
  violation). The base's routing runs over some spares' pins, where no via
  fits with it held (trial fifteenth-1), so the ECO leaves those spares out.
- Cells sit by the logic they join, a base terminal counting four times: a
  far MUX2 put up to 3 ns of wire on the SPI address path into the read
  data (trials fifteenth-2 and -7), and bits 1 and 8 of `REVISION` now take an
  inverter and a NOR2 each.
- The base's fill is kept but where the new wires need the room; TopVia1 to
  TopMetal2 keep release 1.1's masks, and sign-off's `frozen` check holds
  them, the base layers, placement, clock tree, pins and outline.
- The interrupt bench (`tb/chinook_acq_irq_tb.sv`) runs as an extra bench of
  the chip, with 26 mutants of the new logic and a SAT proof of the saturated
  case; the change was reviewed against the requirements and the register
  section before the ECO ran (`doc/design_review.rst`).
- Release 1.1's ECO view that read -2.171 ns, read on a rebuilt base: the
  worst vertex is the scan input of `u_spi.cmd_data[26]`, whose path, timed
  again in that view, meets its 100 ns period by 96.3 ns, so the figure is an
  arrival time against a required time of 0 held at that vertex, not a miss.

Open, with their causes and best figures (`runs/fourteenth_pass.rst`):
release 1.1's aim of 50 ps or more on every setup and hold path is not met
at the host link outputs, +0.030 ns of setup and +0.006 ns of hold at slow, whose
window is set by the output pads' rise and fall asymmetry and which the
ECO's link step sizes out_clk's delay and the select leaves against; inside
the chip setup has +0.283 ns and hold +0.051 ns, and core_clk's spread in
shift, 1.106 ns, is under the aim of 1.14 ns. The ECO's link step does not
settle: its three rounds alternate out_clk's select delay between two sizes.

Open in release 1.2 (`runs/fifteenth_pass.rst`): the host link keeps release
1.1's margins (+0.030 / +0.006 ns at slow); the ECO changes nine masks
(Metal1 to Metal5, Via1 to Via4), and keeping its routes off Metal5 failed in
both routers; sign-off counts 50 rerouted nets where the ECO's own comparison
finds 49, and the one between them was not traced; scan does not reach the
two new flops or the six gates of their next-state logic; and no flat DRC of
a signed-off build's merged GDS has been run, where a tree without the
engine's own run gave 1,204 TM2Fil.c markers at the engines.

The sixteenth pass (`runs/sixteenth_pass.rst`) made release 1.2.1 as a
second metal-only ECO, on release 1.2's final database, with the same script
and a second patch (`eco/reg_file_bist.patch`, `eco/release_1_2_1.tcl`). The
one MUX2 that would have done the change alone lay 800 um away, and an
inverter and a NOR2 left a Metal3 run on the flop's `D` pin over the kit's
cumulative antenna ratio (202 against 200), so an inverter pair carries the
result to a spare beside the flop. The BIST start bench
(`tb/chinook_acq_bist_tb.sv`) fails on release 1.2's RTL and final netlist
and passes on 1.2.1's, and six mutants of the start condition are caught
(`scripts/bist_start_mutants.py`).

Open in release 1.2.1 (`runs/sixteenth_pass.rst`): release 1.2's open items
below stand; the ECO changes the same nine masks against release 1.2;
sign-off counts 10 rerouted nets where its own start and final DEFs differ
in 9, and the tenth was not traced; `REVISION` does not tell release 1.2.1
from 1.2; and run sixteenth-4 started from layout stages that earlier
invocations had made in its tree, so no fresh-clone `make signoff` of the
release commit has been run.

The first synthesis came out far above the plan's estimate of about 31,000
cells: each engine is 19,745 cells and the chip level about 18,900, about
58,400 in all. The plan keeps `NUM_ENGINES` at 2, and neither pads nor cuts the
function. At 52% utilisation this makes the core wider than the pad rows'
height allows, so the die is made taller than the pad rows need and its pads
are spread over the west and east sides.

The seventeenth pass (`runs/seventeenth_pass.rst`) lays the base out again for
release 1.2.2, to mend the faults listed under Known issues. The engine came
out with the same timing (`SIGNOFF PASS fit_engine: 29 passed`, setup +0.313
ns, hold +0.062 ns, `signoff run` of the engine alone on its new build). The chip's global
route, with about 4,500 more antenna diodes, ended with only the two units of
overflow at a tie net's macro pin that earlier releases also passed on, and its
detailed route with 14 violations at the north-east corner of the template
macro `u_tpl_0` and antenna misses on three nets (run seventeenth-3). The
chip's ECO stage stopped on that route with DRT-1231 at `u_hist_b_0`'s BIST
pins in run seventeenth-3; the stage now lists such pins and starts again in
a new session, which passed that point in run seventeenth-5. That route did
not converge: 216 violations after ten of its up to 64 iterations, most of
them shorts on Metal2 and Metal3, and 177 part-way through the eleventh,
which had run for over 20 minutes on one worker when the run was stopped. A
copy of the same session that wrote each iteration's markers (trial
seventeenth-6) gave the same counts and put 222 of its 224 markers after
seven iterations within about 30 um of the two ends of the template macro
`u_tpl_0`, where the routes to its end pins, the diodes beside them and the
logic in the channels to the engines meet; the route stage had left its 14 at
the east end. No final database, GDS, metal-only ECO or sign-off of release
1.2.2 has been made; `runs/chinook_acq_seventeenth_trial.png` is the new base
before its ECO stage (trial seventeenth-4).

## Known issues

Faults of a layout that the chip's sign-off does not show, each by the name
it has in this project, with its figure. Those of release 1.2.1, the
signed-off release, were measured on the GDS of commit `68f2eba`'s build,
read flat with the kit's decks; this repository's own checks of that kind,
`scripts/flat_drc.py` and `scripts/check_antenna_gds.py`, came after it and
have not been run on that GDS. Releases 1.1 and 1.2 share release 1.2.1's
rings, engine fill and base routing.

| name | release 1.2.1 | release 1.2.2 as it stands |
| --- | --- | --- |
| `chinook_acq:drc:rule/TM2.bR` | 2 of 'Min. space beside a line wider than 5.0 um, over a run of more than 50.0 um, is 5.0 um' at (1400.88, 323.20) and (1400.88, 2594.96): the core's two 10 um TopMetal2 rings stand 4 um apart | the rings stand 5 um apart; `flat_drc.py` on trial seventeenth-4's GDS: no marker in the four ring windows |
| `chinook_acq:drc:rule/TM2Fil.c` | TopMetal2 fill within 3.0 um of TopMetal2 at (426.040, 1645.520) and (2072.840, 1604.020) um, and probably more: the engine's own TopMetal2 fill under the chip's straps | the engine keeps no TopMetal2 fill; `flat_drc.py` on trial seventeenth-4's GDS: no marker in either engine window |
| `chinook_acq:antenna` | 17 nets over the kit's ratio of 200, counted on the GDS with the macros' own metal and gates; the worst `u_engine_0/tpl_row[46]` (`net16373`), 576 on Metal3, then engine inputs from 339 down to 242 and SRAM address inputs of copy A up to 247 | `check_antenna_gds.py` on trial seventeenth-4's GDS (the route before the ECO stage): 14 gate markers over 200, of which 8 stand at 220 or less and 6 fail, on the three nets that the route stage's own antenna check also leaves: 477.7 on Metal3 at `u_out_ddr.rise_q[5]` (`net18807`), 291.3 on Metal2 at `_16288_` (`net15022`) and 268.9 on Metal2 at `u_out_ddr.g_pad[2].u_edge_mux` (`clk_0`), all in standard cells. Not measured on a final GDS |
| `chinook_acq:drc:rule/metal1_pin_Offgrid` | not measured; the template SRAMs are the same | 2,048 markers on Metal1 pin shapes inside the kit's template SRAMs (cell `RM_IHPSG13_1P_BLDRV`, drawn on a 1 nm grid), which fail `flat_drc.py`'s template window in trial seventeenth-4; the kit's GDS of `RM_IHPSG13_1P_64x64_c2_bm_bist` alone gives 1,024 with the same options |
| `chinook_acq:eco:route` | \- | the ECO stage's detailed route on the new base does not converge: 216 violations after ten iterations in run seventeenth-5 (stopped), 222 of 224 at the two ends of `u_tpl_0` in trial seventeenth-6; so no final database or GDS of release 1.2.2 exists |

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

Release 1.2.1 is the design at commit `85456a0`: release 1.2 and, on its
final database, the patch `eco/reg_file_bist.patch` and the metal-only ECO of
`eco/metal.tcl` with the mapping of `eco/release_1_2_1.tcl`, recorded at the
commit that carries the tag `v1.2.1`. Its figures come from run sixteenth-4 (above and `runs/sixteenth_pass.rst`). It gave
`SIGNOFF PASS fit_engine: 28 passed` and `SIGNOFF PASS chinook_acq: 31
passed`; the release bars, `signoff run --release` on its build, each with
its own output folder, gave `SIGNOFF PASS fit_engine: 29 passed` and
`SIGNOFF PASS chinook_acq: 32 passed`. The pending list is empty. `make
handoff-views` built the hand-off views from that build (not committed). The
gate-level summaries (BIST, scan, workload, four-state, interrupt, BIST
start) are in `runs/handoff/`, and `runs/signoff.csv` holds its sign-off
figures.
`eco/base_eco_view.tcl` (`make eco-base-view`), which read release 1.1's ECO
view for release 1.2's record, is not needed by this layout and stays outside
`make signoff` and CI; it ran at commit `c7354dc`.

Release 1.2 is the design at commit `e54b811`: release 1.1's RTL, flow and
engine, the patch `eco/reg_file.patch` and the metal-only ECO of
`eco/metal.tcl` with the mapping of `eco/release_1_2.tcl`, recorded at the
commit that carries the tag `v1.2`. Its figures come from run fifteenth-10,
`make signoff THREADS=12` on a fresh clone of `e54b811` from an empty build
folder, in one uninterrupted run (above and `runs/fifteenth_pass.rst`). It
gave `SIGNOFF PASS fit_engine: 28 passed` and `SIGNOFF PASS chinook_acq: 31
passed`; the release bars, `signoff run --release` on its build, each with
its own output folder, gave `SIGNOFF PASS fit_engine: 29 passed` and `SIGNOFF PASS chinook_acq: 32
passed`. The pending list is
empty. `make handoff-views` built the hand-off views from that build (not
committed). Its gate-level summaries (BIST, scan, workload, four-state,
interrupt) and sign-off figures are those of `runs/handoff/` and
`runs/signoff.csv` at commit `9afca2c`. The chains check of that commit holds a spare flop taken by
a metal-only change to its scan pins only; run fifteenth-10's own chains step,
with the earlier rule, failed on the two flops that the ECO took.

Release 1.1 is the design at commit `25422cd`, recorded at the commit that
carries the tag `v1.1`, whose flow, constraints, RTL and settings are
`25422cd`'s. Its figures come from run fourteenth-3 (above and
`runs/fourteenth_pass.rst`): a fresh clone of `07907af`, whose files differ
from `25422cd`'s only in the ECO stage, the final stage and the pending list,
which were pulled in before those stages ran, so that every stage ran on
`25422cd`'s files. It gave `SIGNOFF PASS fit_engine: 28 passed` and
`SIGNOFF PASS chinook_acq: 30 passed`. The release bars, `signoff run
--release` on run fourteenth-3's build, each with its own output folder,
gave `SIGNOFF PASS fit_engine: 29 passed` and `SIGNOFF PASS chinook_acq: 31
passed`. The pending list (`signoff/pending`) is empty. The hand-off views
were built from the same build by `make handoff-views`; they are not
committed, and `make handoff-views` after `make signoff` builds them. The gate-level summaries of that build (BIST, scan,
workload, four-state) are in `runs/handoff/`, and `runs/signoff.csv` holds
its sign-off figures.

Release 1.0 is the design at commit `3355148`, recorded at commit `1dceeed`,
whose flow, constraints, RTL and settings are `3355148`'s, on the cell
Liberty revision 0.1.3. The release was to carry the tag `v1.0` on
`1dceeed`; the repository as landed after it carried no tags. The tags
`v1.0` (on `1dceeed`) and `v1.1` were set with release 1.1's record, and the
repository as landed after it again carried no tags; `v1.0`, `v1.1` (on
`6f3e771`) and `v1.2` are set again with release 1.2's record, and where a
copy of the repository lacks them, the commits named here stand for them.
The release's figures come from run tenth-2, the clean `make signoff` of `3355148` (`runs/tenth_pass.rst`),
which gave `SIGNOFF PASS fit_engine: 28 passed` and `SIGNOFF PASS
chinook_acq: 30 passed`. The release bars, `signoff run --release` on run
tenth-2's build, gave `SIGNOFF PASS fit_engine: 29 passed` and `SIGNOFF
PASS chinook_acq: 31 passed`, with the pending list empty. Its gate-level
summaries and sign-off figures are those of `1dceeed`'s `runs/handoff/` and
`runs/signoff.csv`.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `chinook_acq` is the chip with its pads |
| `tb/` | the engine and chip testbenches; `tb/gate/` the gate-level BIST, scan-shift and four-state benches |
| `model/` | the Python reference model and `gen_cases.py`, which writes `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `eco/` | releases 1.2 and 1.2.1: the RTL patches, the spare-cell mappings, the metal-only ECO script and its timing and base-view scripts |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `designs/`, `signoff/` | design descriptions and sign-off settings; the limits files are locked |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, the layout pictures and, in `runs/handoff/`, the summaries of the gate-level runs on the final netlists |
| `scripts/` | CI, the floorplan rules, the project's own checks (scan shift, four-state, flat timing, utilisation, chains, routed layers, and the flat antenna and DRC checks of the chip's GDS), the gate-level BIST, workload, interrupt, BIST start and pin map scripts, the interrupt and BIST start mutants and the saturation proof, and the ECO's layer listing |

## Building and testing

The tools the project needs are installed on the build machine: `signoff`
(the sign-off command), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 PDK in
`$PDK_ROOT` with the OpenROAD flow scripts' platform in `$FLOW_HOME`, whose
stream-out script, KLayout technology, bond pad view and extraction rules
the flow uses where they lie. The standard cells' Liberty is the kit's own,
revision 0.1.4, in `$PDK_ROOT/ihp-sg13g2/libs.ref`, for sign-off and every
stage alike (release 1.1); the release 1.0 checkout (`1dceeed`) signs off on the platform's copy, revision
0.1.3.

    make gds LEVEL=fit_engine        # engine to GDS, one stage per checkpoint in build/fit_engine
    make views LEVEL=fit_engine      # its LEF and Liberty for each corner, one session each
    make gds LEVEL=chinook_acq       # the chip's base, release 1.1's RTL, to sealed GDS, the engine first
    make eco-rtl                     # release 1.2.1's RTL, both patches of eco/ on a copy under build/eco/rtl
    make eco-synth LEVEL=chinook_acq # that RTL synthesised, for equivalence
    make eco-gds LEVEL=chinook_acq   # the metal-only ECOs of releases 1.2 and 1.2.1, each on the database before it, to GDS
    make signoff                     # both levels from a clean checkout, both ECOs, sign-off, the project checks and the flat GDS checks
    make handoff                     # the engine's and the chip's views under build/handoff, after sign-off
    make gate-runs                   # BIST, scan, workload, four-state, interrupt and BIST start runs on the final netlists
    python3 model/gen_cases.py       # regenerate tests/cases

A stage reruns when the content of its inputs changes. `THREADS` (default
8) is part of that content, so changing it remakes every stage; the
databases themselves came out byte for byte the same at eight threads (run
ninth-5) and twelve (run tenth-2), and the chip's ECO at six (trial
tenth-1) and twelve. Run fourteenth-3's engine and its chip up to the
detailed route came out byte for byte those of run thirteenth-2.

The test command, which CI runs on every landing:

    bash scripts/ci.sh

It runs `signoff run --only lock,design,bench,mutants,coverage` at both
levels (the chip on release 1.2.1's patched RTL, with the interrupt and BIST
start benches as extra benches), the interrupt and BIST start mutants and the
saturation proof, the engine flow through placement, `signoff run --early`
on the placed engine and on release 1.2.1's synthesised chip netlist, the floorplan rule script with its
self-test, and the self-tests of the flat antenna and DRC checks, each on small layouts that it
draws. It prints `N passed, N failed`.

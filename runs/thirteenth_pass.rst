Thirteenth pass
===============

The fourth attempt at release 1.1 on the kit's standard-cell Liberty (revision 0.1.4). The
twelfth pass's ECO was run to sign-off for the first time (trial thirteenth-0), and each miss
was read on its own path. The fixes are in the ECO stage and the scan chain order; the RTL, the
benches, the constraints, the floorplan and the engine's flow are unchanged.

Trial thirteenth-0
------------------

The ECO stage of ``49cde2c`` on run twelfth-1's routed database, then the final stage, the GDS
and chip sign-off, at four threads in a copy of the tree, from 15:41 UTC (the trial twelfth-2 of
the last pass, run to its end).

* The ECO on its own view: setup +0.350 / hold -0.015 ns before it, +0.023 / -0.061 ns after its
  first route, +0.341 / +0.006 ns after the repairs on the route. The link step kept out_clk's
  buf_8 with mux2_1 and the southern data leaf at buf_16, for a least margin of +0.0035 ns at
  slow on the sessions' timing.
* Sign-off: setup +0.057 ns (slow), hold +0.006 ns (fast), IR drop 0.51%, core_clk's spread in
  shift passes. It failed:

  - crossings: ``u_spi.u_ack_sync.stage_1`` feeds ``scan_lockup_4`` besides its second stage;
  - electrical: ``u_pad_adc_data_7.u_cell/p2c`` at 1.392 ns (limit 1.2 ns, the I/O Liberty's
    default) and ``u_tpl_0``'s A_DIN[53] at 0.62 ns (limit 0.5952 ns);
  - output hold at slow: -0.0326 ns at out_data[14], 11 of 19 outputs.

  The engine's sign-off report in that folder named another GDS than the one on disk, so the
  chip's DRC and LVS took the engine in flat, and failed on it (below); a whole run signs the
  engine off first, on the same GDS, and these two do not arise there.
* Timed on the trial's final database and ECO extraction in a session of the flow, the link
  outputs read what sign-off reads (out_data[14] hold -0.0326 ns at slow): the link step's own
  route of its changed cells had moved the window by 0.036 ns after the sessions had timed it.
  Each data leaf hangs on the select buffer's net (264 fF), which is routed again with any leaf
  that changes.

Causes and changes
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - miss
     - cause, and what changed
   * - core_clk's spread in shift, 1.443 ns in trial twelfth-0
     - The ECO's route of its changes took every net of a changed cell, and a cell whose only
       change was the net on one pin counted whole: a hold delay cell on
       ``u_copy_b.u0_value[0][20]``'s scan input rerouted the register's clock net, copy B's
       level-4 net, and one on a histogram macro pin rerouted every net of the macro. A cell
       that keeps its master, place and orientation now has only the nets that its changed pins
       left and joined routed again (``1d4e5cc``). The first route of the ECO went from 3,396
       nets to 378, the route of the repairs on the route from 1,551 to 57, and the spread came
       to 1.043 ns at slow in run thirteenth-1.
   * - crossings
     - ``stitch_scan_chains`` orders each clock tree's flops by place, and a lock-up latch goes
       after the last flop of a tree where the next flop's tree captures on the same edge.
       ``u_spi.u_ack_sync.stage_1`` came last in its tree's group. A group now ends on its last
       flop that is not a synchroniser's first stage, as chains already did (``4efe7b9``). On
       run twelfth-1's database after its power grid, stitching by the old rule feeds
       ``scan_lockup_4`` from that stage, and by the new rule no lock-up latch is fed by one.
   * - pad core output slew
     - The ECO checked every input pin against the cells' limit and skipped the pads; a pad's
       core output ``p2c`` has the I/O Liberty's ``default_max_transition`` of 1.2 ns. With the
       resizer's fanout buffers taken out, ``u_pad_adc_data_7``'s p2c drives its loads directly.
       The first repair now reads each pad's p2c against that limit, less the margin, and puts
       a buf_8 beside the pin (``e1d5c05``).
   * - macro input slew after the route
     - ``u_tpl_0``'s A_DIN[53] went over its limit only after the first route, and the
       repairs on the route, by sizing alone, left macro inputs. They now put the buffer beside
       the macro pin there too, as the test modes' delay cells are put (``e1d5c05``).
   * - host link hold at slow
     - The route of the link step's changed cells moves the window (above). The step now runs
       again on its own routed result, up to three rounds, and ends when the routed timing
       keeps its cells; where it changed cells, the repairs on the route (hold, test modes'
       hold, electrical) run once more (``e1d5c05``).
   * - hold in shift at fast, -0.024 ns at ``u_out_ddr.rise_q[7]`` (run thirteenth-1)
     - The path was over the hold margin when the test modes' list was taken on the route, and
       under it after the link step's route. The repairs that run once more after the link step
       take it up.

Run thirteenth-1
----------------

``make signoff THREADS=12`` on a fresh clone of commit ``555806a`` from an empty build folder,
from 15:41 UTC. During the chip's detailed route the ECO's reroute rule (``1d4e5cc``) was pulled
into the clone; no input of an earlier stage changed.

* The engine and the chip up to its detailed route came out byte for byte those of run
  twelfth-1 (the engine's final database and the chip's ``9_route.odb`` compared), with the
  same two units of global routing overflow at ``u_hist_b_2``'s A_BIST_BM[0] passed on and the
  same 503 detailed route violations at ``u_tpl_0``'s west corners. ``SIGNOFF PASS fit_engine:
  28 passed``, setup +0.313 ns, hold +0.062 ns.
* The ECO on its own view: +0.350 / -0.015 ns before it, +0.015 / -0.075 ns after its first
  route (378 nets), +0.349 / +0.045 ns after the repairs on the route (57 nets). The link step
  kept buf_8 with mux2_1 and the southern leaf at buf_16, for +0.0049 ns on its sessions.
* ``SIGNOFF FAIL chinook_acq: 26 passed; failed: crossings, clocks, electrical; open: slack``:

  - crossings as in trial thirteenth-0 (the same scan order);
  - electrical: ``u_pad_adc_data_7.u_cell/p2c`` 1.40 ns; no macro pin over its limit;
  - clocks: only the pending row, which had nothing left under it. core_clk's spread in shift
    1.043 ns at slow (``u_spi.cmd_data[20]`` early), 0.735 ns at typical; clock slew 144.8 ps;
  - slack: setup +0.061 ns (slow); output hold -0.0265 ns at slow (out_data[14], 15 of 19
    outputs); hold in shift at fast -0.024 ns (``u_frame_fifo.g_entry[7].held_entry[23]`` to
    ``u_out_ddr.rise_q[7]``); func and bist hold at fast +0.045 ns;
  - IR drop 0.76%; DRC, LVS, antennas and routing pass.
* Project checks on its final databases: scan shift, BIST (10,244 cycles), workload,
  four-state, utilisation (51.12% of the core), chains (860 to 878 flops, 2.1%) and routed
  layers pass, with every self-test; flat timing fails in shift at fast, on the level's own
  path.

Trial thirteenth-3
------------------

The ECO of ``e1d5c05`` less its last repairs after the link step, on run thirteenth-1's routed
database, then the final stage, the GDS and chip sign-off, at four threads in a copy of the
tree, from 17:33 UTC.

* The pad's p2c got its buffer, and electrical passes at sign-off.
* The link step did not settle in three rounds: it kept buf_8 / mux2_1 with the southern leaf at
  buf_16 (+0.0043 ns on its sessions), then on that route buf_16 / mux2_1 with buf_8 (-0.0009
  ns), then the first again (+0.0012 ns). Sign-off read output hold -0.0239 ns at slow at
  out_data[14] (6 of 19 outputs). Hold in shift passes.
* Crossings failed as before (the trial kept thirteenth-1's scan order); size, equivalence and
  the gate-level synthesis check stopped on the synthesised netlist, which the trial's folder
  did not hold.

Run thirteenth-2
----------------

``make signoff THREADS=12`` on a fresh clone of commit ``4efe7b9`` (the scan order rule) from
an empty build folder, from 17:31 UTC. Its chip ECO had started at 18:20 on the ECO of
``4efe7b9`` when the run was stopped at 18:27 and ``make signoff`` started again in the same
folder, with ``e1d5c05`` (the ECO above) and ``98f4553`` (the pending list emptied) pulled in;
the stages before the ECO were not run again. Its figures are the README's.

* The engine came out byte for byte as in run thirteenth-1 (final database compared); ``SIGNOFF
  PASS fit_engine: 28 passed``.
* The chip's floorplan is thirteenth-1's (database compared); its scan stage and everything after
  differ, with the new chain order (nine lock-up latches). Global routing ended without overflow,
  and the detailed route without violations.
* The ECO on its own view: +0.288 / -0.041 ns before it, +0.290 / -0.567 ns after its first
  route (384 nets; the test modes' hold enters the main session's view there), +0.281 / +0.049
  ns after the repairs on the route (248 nets). The link step took three rounds without
  settling: buf_8 / mux2_1 (+0.0140 ns on its sessions), then buf_16 / mux2_1 (+0.0146 ns), then
  buf_8 / mux2_1 again (+0.0117 ns), each round changing out_clk's select delay alone. The last
  repairs, after the link step, sized two drivers and added three cells; they left five shift hold
  misses of -0.42 to -0.54 ns at ``u_reg_file.tpl_row`` bits under the delay cell room rule.
* ``SIGNOFF FAIL chinook_acq: 27 passed; failed: slack, clocks, electrical``:

  - slack: setup +0.023 ns (slow, out_data[12]); the host link passes, +0.023 ns setup and
    +0.008 ns hold at slow; func and bist hold +0.053 ns at fast; hold in shift -0.530 ns at
    fast, -0.418 ns at typical and -0.102 ns at slow (``u_spi.cmd_data[4]`` to
    ``u_reg_file.tpl_row[4]``, 5 endpoints);
  - clocks: core_clk's spread in shift 1.455 ns at slow (``u_tpl_1.u_collar.access_a``, 2
    registers), 1.070 ns at typical, 0.812 ns at fast; clock slew 135.3 ps;
  - electrical: 640.1 fF at ``u_rec_fifo.g_entry[7].entry[54]``'s Q (limit 600 fF);
  - crossings, DRC, LVS, antennas, routing and IR drop (0.80%) pass.

* The spread: the ECO split ``u_tpl_1``'s collar clock leaf net (six registers, all over the
  slew limit) into three groups. The net read 0.312 pF before the ECO and 0.683 pF after its
  route, and ``access_a``'s new buffer (buf_8) takes 1.147 ns at slow, nearly all of it its
  input wire. The ECO's incremental global route gave the net guides of 4,522 um in extent
  against 1,987 um before, for the same driver and three buffers where the six registers
  were. The net's wire taken out and routed again incrementally on the ECO's database, with
  and without the global routing stage's layer settings and adjustments, left guides of the
  same 4,522 um in both; whether the router took the net again there was not checked, and the
  cause of the longer route is not found. The capacitance miss is the same effect on a data net: the flop, sized
  to sdfrbpq_2 before the route at 0.275 pF, drives 0.644 pF after it.

Run thirteenth-4
----------------

``make signoff THREADS=12`` on a copy of run thirteenth-2's build folder, with the ECO of
``43a1dab`` (the hold delay cells timed against functional setup, a buffer after a driver with
no stronger size on the route, the late registers listed again on the route), so that the stages
before the chip's ECO were not run again; the engine's ECO found nothing to change and its final
database stayed as it was.

* The first start, from 19:33 UTC, stopped in the repairs on the route with ``EST-0104``: the
  sizing of the late registers' clock buffers (11 buffers, the main session's spread measure
  from 1.554 to 1.221 ns for 24 registers) came before the resizer's hold repair, which refuses
  parasitics that a sizing has changed under it. The sizing now comes after it (``5a24f27``).
* The second start, from 20:14 UTC. The repairs on the route sized the clock buffers above 24
  late registers (10 buffers, the main session's measure from 1.554 to 1.338 ns) and gave four of
  the five ``u_reg_file.tpl_row`` shift hold misses three delay cells each, timed against
  functional setup (``tpl_row[110]``: 2.146 ns before, +0.211 ns with them on the resizer's
  estimate); the fifth, ``tpl_row[108]`` (+0.180 ns with them, under the 0.2 ns margin), was left
  and got its cells in the last repairs (+0.270 ns). ``u_rec_fifo.g_entry[7].entry[54]`` got a
  buf_8 after its flop. On the ECO's own view setup went from +0.290 ns after its first route to
  -0.345 ns after the repairs on the route, at one endpoint, and -0.322 ns after the last repairs.
  The link step again alternated out_clk's select delay between buf_8 and buf_16 over its three
  rounds.
* Chip sign-off: electrical and crossings pass, and hold passes in every mode (shift included).
  It fails setup by 0.322 ns at slow in func and bist at one endpoint,
  ``u_reg_file.ack_toggle`` to ``u_reg_file.tpl_row[110]``'s D, behind the three delay cells that
  the new rule kept at +0.211 ns on the resizer's placement estimate, so the routed cells took
  0.53 ns more than the estimate; and core_clk's spread in shift at slow, 1.241 ns (the same
  ``u_tpl_1`` collar registers; 1.455 ns in thirteenth-2). When this record was written, at 21:33 UTC, sign-off had
  reported these two and passed every other check that had finished (lock, design, size,
  structure, equivalence, crossings, bench, placement, antennas, coverage, parasitics,
  electrical, corners, grid, constraints, exceptions, SDC, gate-level simulation, power,
  macros); its DRC, LVS and IR drop and the project's checks on this build had not finished, and
  are not recorded.

The flat view of the merged GDS
-------------------------------

Where sign-off takes the engine in flat (trial thirteenth-0), the chip's TopMetal2 fill over the
engine meets the engine's own: 4,119 ``TM2Fil.a1`` (filler wider than 10 um) and 1,204 ``TM2Fil.c`` (filler
within 3 um of TopMetal2) markers by sign-off's count, all within the engines' outlines. The chip's
``density_fill`` fills over the engine, whose LEF has no TopMetal obstruction, and the engine's
GDS carries its own fill. Sign-off of the chip does not check inside a signed-off block, and a
whole run passes it; a flat DRC of the merged GDS by the integrator would not. This is open
(``signoff/pending``, ``flat_drc``).

Left open
---------

Release 1.1 is not made after four attempts on revision 0.1.4, and release 1.0 stands. What the
next run has to show, and what is known to be short:

* setup at the template row bits that get shift hold delay cells: the ECO's timing of the cells
  on the resizer's placement estimate read 0.53 ns short of the routed result at
  ``tpl_row[110]``; the cells' place after legalization and their routed wires were not read;
* core_clk's spread in shift, set by the ECO's longer route of the nets that it changes (the
  split collar clock net of ``u_tpl_1``), whose cause is not found;
* the host link's window, about +0.01 ns on the ECO's sessions, which the link step's rounds
  do not settle: 50 ps on both sides is not within reach of out_clk's and the leaves' sizes;
* the flat DRC of the merged GDS (above);
* the release bars, the hand-off views, the gate-level summaries and the ``v1.1`` tag, none of
  which was made; ``runs/handoff`` and ``runs/signoff.csv`` keep release 1.0's content.

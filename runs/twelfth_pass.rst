Twelfth pass
============

The third attempt at release 1.1 on the kit's standard-cell Liberty (revision 0.1.4). Each miss
of run eleventh-2 was read again on its own path, on run eleventh-2's databases and extraction,
and the eleventh pass's record turned out to name the wrong cause for three of them. The fixes
are in the ECO stage and the chip's floorplan; the RTL, the benches, the constraints and the
engine's flow are unchanged.

Causes, read again on run eleventh-2
------------------------------------

Paths were timed on run eleventh-2's routed database with the ECO's first extraction
(``9_route.odb``, ``eco_before_slow.spef``) and on its final one (``10_eco.odb``,
``eco_after_slow.spef``), at slow, with the kit's Liberty, as the ECO reads them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - miss in eleventh-2
     - what the paths show
   * - setup -1.408 ns, frame FIFO (``header_done`` to the held entries)
     - The same path met setup by +0.054 ns on the routed database, with the six hold delay
       cells that the eleventh record blamed already on it. The ECO's ``repair_design`` then
       put two buf_1 buffers (``fanout24472``, 0.197 pF, and ``fanout24471``, 0.138 pF) on the
       net of ``place17468``, which drives 7 loads and 4 antenna diodes. The resizer counts a
       diode as a load against the kit Liberty's ``default_max_fanout`` of 8; sign-off does
       not. Eleven such nets got 20 buffers.
   * - copy B's update -0.504 ns
     - The same rule: ``u_hist_b_1.a_rdata[9]`` drives 5 loads and 4 diodes, and got a buf_1
       (``fanout24476``) on 0.24 pF.
   * - core_clk's spread in shift 1.708 ns
     - ``clknet_4_14_0_u_copy_b.copy_clk`` has three leaf buffers and one register,
       ``u_copy_b.u0_value[0][5]``, whose clock pin was over the slew limit. The ECO's split
       gave leaf buffer 8 a buffer of its own as one of the net's groups; after the route the
       net read 0.86 pF, and leaf 8's registers came 0.66 ns later at slow
       (``u0_value[0][20]`` from 44.085 to 44.747 ns in shift).
   * - clock slew 194 ps at ``scan_lockup_0/GATE_N``
     - The latch's clock net ``_00821_`` is driven by an inverter, which the split left alone.
   * - slew 1.30 ns at ``u_hist_b_0``'s A_REN and A_MEN
     - Hold delay cells of the test modes, placed at the macro's centre, drove the pins.
   * - 65.6 fF at ``u_tpl_0``'s A_DOUT[59]
     - Under the ECO's 5% margin on its own extraction (below 60.8 fF), over 64 fF at sign-off.
   * - hold in shift -0.091 ns (``u_spi.cmd_data[27]`` to ``u_reg_file.tpl_row[27]``)
     - The test modes' hold list was taken before the ECO's route, and did not name the path.
   * - link hold -0.037 ns
     - Each output's own window is 0.06 to 0.10 ns at slow, not 0.03 ns. The five pads and
       out_frame behind the northern select leaf sat 0.07 ns early (setup +0.11 to +0.13 ns,
       hold -0.035 ns) against the rest (setup +0.036 to +0.070 ns, hold +0.016 to +0.034
       ns): that leaf was made buf_16 by name in the level's settings, after run seventh-4,
       where it had been late; since the host clock mux moved to its pad it is early.
   * - utilisation 52.08%
     - The floorplan stage sized the core at 52.0% on its own figures, and its estimate of the
       content was right to 0.001 mm2 (2.472 against 2.471 mm2), but the rows come out one row
       short of the height it sizes with (2,237.76 against 2,241.5 um). One tie cell a pin gives
       4,162 sg13g2_tiehi cells, 30,206 um2.

Changes
-------

* ECO, fanout: the buffers that ``repair_design`` adds for fanout (its names begin with
  ``fanout``) are taken out again, and a net whose loads other than antenna diodes exceed the
  level's ``eco_max_fanout`` gets one buf_8 at the centre of its farthest loads
  (``take_out_fanout_buffers`` and ``repair_signal_fanout`` in ``flow/eco_repairs.tcl``).
  Lifting the SDC's limit does not serve, since the Liberty's default holds the resizer to 8:
  the first trial below still had 11 fanout violations and 20 buffers. On run eleventh-2's
  routed database, with its extraction, ``repair_design`` took setup from -0.329 to -1.506 ns;
  with its 18 fanout buffers taken out it read -0.329 ns again, and one net
  (``scan_tie_high_net``, 9 loads) got a buffer.
* ECO, clock nets over the slew limit: only the register clock pins over the limit are grouped
  and buffered; the tree's buffers stay on the net. A net driven by an inverter is split the
  same way, with its inverter as it is.
* ECO, test-mode hold: the modes' hold lists are taken again on the routed result, each in a
  session of its own at fast, and get delay cells as before the route. At a macro pin the delay
  cells go beside the pin.
* ECO, capacitance margin 10% (``eco_cap_margin``).
* ECO, host link: the select leaves in front of the data pads' edge muxes are sized by timing.
  Each pair of out_clk's select delay and edge mux is timed at slow in a session that tries
  every combination of the data leaves' sizes (buf_2 to buf_16), and then at fast with the
  leaves it chose (``flow/eco_link.tcl``). The named buf_16 on the northern leaf is gone. Tuned
  one leaf at a time, the sizes stopped at a least margin of -0.036 ns on run eleventh-2's
  final database, where one combination gave +0.005 ns; with every combination, the link step
  run on that database alone kept buf_8 and mux2_2 with the northern leaf buf_4: setup
  +0.0137 ns and hold +0.0106 ns at slow, +0.284 / +0.286 ns at fast, and its route left no
  violation.
* Floorplan: four bits of one register share a tie cell (``share_tie_cells`` in
  ``flow/common.tcl``, ``tie_share``), which removes 2,270 of the 4,706 tie cells. Macro pins
  keep their own.
* Floorplan: the core is sized at 51.5% (``utilisation``), inside the specification's 52%. With
  the ties shared, the stage's estimate of the content drops by more than the content does (the
  ties are counted with the 1.40 growth factor), and a start sized at 52% narrowed the core by
  16 um to 2,785 um of die; it was stopped in its detailed route.
* Global routing: an overflow left after the full route that follows the incremental ones stops
  the stage, except one unit in a gcell of capacity 0 within one gcell of a macro pin of the
  net that it lists, which the stage names and passes on to the detailed route
  (``overflows_beside_macro_pins`` in ``flow/global_route.tcl``; below).
* The ECO stage's Make inputs now list ``flow/eco_link.tcl``.

Trial twelfth-0
---------------

The ECO stage, the final stage, the GDS and chip sign-off on run eleventh-2's routed database,
with the ECO's rules above but two: the resizer's fanout buffers were not taken out (the trial
lifted the SDC's fanout limit instead, which does not serve), and the host link's leaves were
not sized (the northern leaf still named buf_16).

* The ECO on its own view: -0.329 ns before it, -0.145 ns after its repairs on the extraction,
  -1.569 ns after its route (the resizer's fanout buffers again), -1.354 ns and hold +0.051 ns
  after the repairs on the route. The repairs on the route sized 11 drivers and added 96 hold
  buffers and delay cells; the test modes' routed lists named ``u_reg_file.tpl_row`` bits at
  down to -0.483 ns in shift.
* Sign-off: electrical passes (the pending row had nothing left under it); the clock slew
  check passes (the lock-up latch's net split); core_clk's spread in shift 1.443 ns
  (``u0_value[0][20]``); setup -1.354 ns (the frame FIFO, as eleventh-2); link hold -0.0285
  ns; hold in shift -0.437 ns at ``u_reg_file.tpl_row[91]``, which the routed hold step left
  because its functional setup slack (2.897 ns) was under the rule's 1 ns for each of three
  delay cells.
* The spread: ``clknet_4_14_0_u_copy_b.copy_clk`` now carries the three leaf buffers and the
  new buffer for ``u0_value[0][5]``, placed 8 um from the register. The driver was made buf_16
  and the net routed again: it read 0.73 pF against 0.34 pF with the register on it before the
  ECO, and leaf 8's input wire 0.53 ns with 1.11 ns of slew. The net spans 700 um from
  y 646 to 1,338 um; the ECO's route of it came out twice as long in capacitance, for a
  reason not found in this pass.

Starts of run twelfth-1 that were stopped
-----------------------------------------

* From ``6f55a68`` (ties shared, core at 52%), 10:38 UTC: the floorplan stage gave a core of
  2,104.8 um (the middle band's least width; utilisation needed 2,101.1 um) and a die of
  2,785 x 2,922 um. On eleventh-2's figures the final utilisation would have come to about
  52.1%. Stopped in the chip's detailed route; the core is now sized at 51.5%.
* From ``06b632f``, 11:08 UTC: the chip's global routing stopped on its own overflow rule. The
  first full route had no overflow; the antenna repair stopped with GRT-0232 in its second round
  and started again from a full route, and after it an incremental route reported two units of
  overflow, which a full route kept::

      violation type: Horizontal congestion
          srcs: net:net1669
          comment: capacity:0 usage:1 overflow:1
          bbox = (1447.2000, 720.0000) - (1454.4000, 727.2000) on Layer -
      violation type: Vertical congestion
          srcs: net:net1669
          comment: capacity:0 usage:1 overflow:1
          bbox = (1454.4000, 712.8000) - (1461.6000, 720.0000) on Layer -
      Error: global_route.tcl, 144 global routing left 2 overflows

  ``net1669`` is the tie net of ``u_hist_b_2``'s A_BIST_BM[0], a 0.26 um pin on the macro's
  lower edge at (1,447.0, 720.0) um, across the corner of four gcells, two of them inside the
  macro; its tie cell lay 3 um west of it. In run eleventh-2 the same pin's tie lay 0.7 um east
  of it. The stray reports of the runs before the eleventh pass listed one unit at a gcell of
  capacity 0 near the same point, (1,447, 720) um, on another net.
* From ``f00268e`` (the chip's antenna repair by diodes alone, on the guess that its jumpers
  caused the overflow), 11:56 UTC: a repeat of the chip's global routing at four threads on the
  previous start's clock tree database, with that change, ended with the same two units on the
  same net, so the run was stopped before it reached the stage and the change was taken back
  (``2c89f93``). The overflow is now passed on to the detailed route, named in the stage's log,
  as above; the rule was tried on that report (passed, named), on a report with an overflow away
  from any macro pin and one with capacity left (both counted), and on an entry with two nets
  (stops the stage, not read).

Run twelfth-1
-------------

``make signoff THREADS=12`` on a fresh clone of commit ``2c89f93``, from an empty build folder,
from 12:30 UTC. During the engine's layout the pending list, emptied for this attempt, and the
specification's text were pulled into the clone (``8672e9c``); no flow, constraint, settings or
RTL file changed.

* The engine's databases came out byte for byte those of runs eleventh-2 and tenth-2.
* The chip's floorplan: content 2.449 mm2, core 2,121.6 x 2,241.5 um (utilisation needed
  2,121.5 um), die 2,802 x 2,922 um as before; 2,270 tie cells shared. Clock tree: setup +0.07
  ns, hold +0.05 ns on placement estimates.
* Global routing ended with the two units at ``u_hist_b_2``'s A_BIST_BM[0], named and passed
  on by the new rule, as in the start from ``06b632f``.
* The detailed route did not converge at the template stack's west edge: the first route ended
  with no violation, but after the antenna repair's diodes its three rounds of eight iterations
  ended with 189, 346 and 503 violations. The 503 are 434 shorts and 69 spacing violations on
  Metal2 to Metal5, all at the west corners of ``u_tpl_0`` (x 980 to 1,000 um; y 1,220 to
  1,240 and 1,300 to 1,320 um, the macro spanning y 1,238 to 1,303 um). The level lets the
  flow go on with them (``route_allow_violations``), and the ECO's route takes them up again.
* The ECO on its own view (the kit's Liberty, sign-off's extraction): setup +0.350 ns and hold
  -0.015 ns before it, +0.350 / +0.005 ns after its repairs on the extraction. The resizer's 41
  fanout buffers were taken out again and one net (``scan_tie_high_net``, 9 loads) got a
  buffer. Its route, with 64 rounds, cleared the detailed route's 503 violations at the template
  stack and its antenna round's as well (0 left); setup +0.023 ns and hold -0.061 ns after it.
  No single-load buffer lay on a path below 0.05 ns.
* The repairs on the route sized 10 drivers and added 14 hold buffers and delay cells, and the
  route of their 1,551 nets stopped the stage::

      eco: 14 cells added, 22 changed, 1551 nets to reroute
      [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
      Error: eco.tcl, 502 GRT-0116

  The ECO's incremental route reported the same two units at ``u_hist_b_2``'s A_BIST_BM[0] that
  the global routing stage had passed on, and without ``-allow_congestion`` the router stops on
  them before the ECO's own overflow rule is read. The ECO's routes now allow congestion and
  apply the global routing stage's rule (``49cde2c``). The chip had no final database, so run
  twelfth-1 has no chip sign-off, no project check on the chip and no layout picture; the run
  was stopped there.

Trial twelfth-2
---------------

The ECO stage of ``49cde2c`` on run twelfth-1's routed database, then the final stage, the GDS and
chip sign-off, in a copy of the tree, from 14:38 UTC.

* The resizer's 41 fanout buffers came out again, one net got a buffer for fanout, and the
  ECO's first route ended without violations, as in twelfth-1 (setup +0.023 ns and hold
  -0.061 ns on the ECO's own view after it).
* The repairs on the route sized 10 drivers and added 14 hold buffers and delay cells (the test
  modes' routed lists named ``u_template.u_tpl_0.u_collar.address[2]`` at -0.061 ns and
  ``u_reg_file.tpl_row`` bits at down to -0.004 ns). Their global route reported the two units
  at A_BIST_BM[0] and passed them on after routing the net once more::

      eco: 2 overflows after the ECO's global route, routing net:net1669 again
      eco: 2 units of overflow beside a macro pin of their net (net1669 at
          u_copy_b.g_macros.u_hist_b_2.u_macro/A_BIST_BM[0]), passed on to the detailed route

  The detailed route and its antenna round ended without violations. On the ECO's own view:
  setup +0.341 ns and hold +0.006 ns in func; 23 slew and 21 capacitance counts, which include
  pins that sign-off does not count.
* The link step, the final stage, the GDS and sign-off did not finish within the pass, and the
  trial was stopped in the link step's sessions. The chip of the current flow therefore has no
  sign-off figures in this pass, and no layout picture.

Left open
---------

Release 1.1 is not made after three attempts on revision 0.1.4 (trial eleventh-1 and run
eleventh-2; run twelfth-1 with trials twelfth-0 and twelfth-2), and release 1.0 stands. What the
next run of the current flow has to show, and what is known to be short:

* the chip's sign-off and the project's checks on a final database of the current flow;
* core_clk's spread in shift: 1.443 ns on eleventh-2's chip with the new rules (trial
  twelfth-0), from the ECO's route of a split copy B clock net, whose cause was not found;
* hold in shift where the routed hold step leaves a path under its setup room rule (-0.437 ns at
  ``u_reg_file.tpl_row[91]`` in twelfth-0, with 2.897 ns of functional setup slack for three
  delay cells of about 0.8 ns each at slow);
* the host link: about +0.01 ns on both sides at slow on eleventh-2's chip with the leaves sized
  by timing; 50 ps on both sides is not within reach of out_clk's and the leaves' sizes, since
  the outputs behind one leaf differ by about 0.03 ns among themselves;
* the global routing overflow at ``u_hist_b_2``'s A_BIST_BM[0], now passed on to the detailed
  route by rule, and the detailed route's 503 violations at ``u_tpl_0``'s west corners that
  only the ECO's route of 64 rounds cleared.

Fifteenth pass
==============

Release 1.2 as a metal-only ECO on release 1.1: ``IRQ_STATUS`` and ``IRQ_MASK`` bit 3
(``WIN_DROP``) and a ``REVISION`` register at 0x1A, built from the chip's spare cells with every
base layer, cell and wire of release 1.1 left as it was but the nets that the change touches.
The change is specified in the interface specification (section Registers) and in the
specification (section Release 1.2 metal ECO), which also gives the gates it took.

How it is built
---------------

``rtl/`` and ``flow/`` are release 1.1's, so ``make`` rebuilds 1.1's database, and the change is
a patch (``eco/reg_file.patch``) that ``make eco-rtl`` applies to a copy of the RTL under
``build/eco/rtl``. ``make eco-synth`` synthesises that copy, which sign-off's equivalence check
compares the ECO against, and ``make eco-final`` runs ``eco/metal.tcl`` on the chip's final
database with the mapping of ``eco/release_1_2.tcl``:

#. The free spares are listed, and those with a pin that no via can reach past another net's
   Metal2 are left out, with six that a trial's route could not reach.
#. Each cell of the change takes a free spare of its kind, flops only on a leaf of the register
   file's clock tree. The cells first take the nearest spare in turn and are then moved and
   swapped while the sum of their distances to what they join drops, a base terminal counting
   four times; the listed order and 40 shuffled orders from a fixed seed are tried.
#. The spares' pins move from their ties to the change's nets, and four pins of release 1.1's
   read mux and ``irq`` logic move onto the new nets. No cell is added, moved or resized.
#. Every wire is set aside while the global router starts; the nets whose pins changed lose
   their wires and are routed again, and every other net gets its wire back marked ``FIXED``,
   so that the detailed router's search and repair cannot move it. The wires are marked
   ``ROUTED`` again after the route and compared, opcode by opcode, with the base's.
#. The base's fill goes back but where the new wires and vias need the room.

``make eco-gds`` then makes the GDS as the chip's own, and ``scripts/eco_layers.py`` lists the
layers, nets and shapes that differ from the base's DEF.

Trials
------

All trials ran on run fourteenth-3's chip database (release 1.1).

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - trial
     - what it showed
   * - fifteenth-0
     - The base's wires ``ROUTED``: the route ended clean, but search and repair had rerouted a
       net that the change did not touch (``u_pulse_detector.history[12]``) and left an antenna
       violation on it.
   * - fifteenth-1
     - The other nets' wires ``FIXED``: 17 violations left after 64 iterations, shorts on Metal2
       at the pins of six spares (a MUX2's output under ``net16390``, a NAND2's input under
       ``_10494_``, and so on). Spare cells have no wires of their own, so the base's routing
       runs over their pins.
   * - fifteenth-2
     - The open-pin check and the six spares listed: no violation, no antenna, 48 nets with
       new wires, all of them touched by the change. Its sign-off (below) passed
       equivalence, ``rtl``, the bench and every layout check that it reached, and failed slack
       by 0.019 ns, fanout at one reset net (9 loads against 8) and ``frozen``.
   * - fifteenth-3
     - fifteenth-2 made through ``make`` at twelve threads instead of eight: its final
       database came out byte for byte the same.
   * - fifteenth-4 to -6
     - The global route kept to Metal2 to Metal3, then Metal2 to Metal4, to leave Metal5 and
       Via4 alone. The global router takes no top layer below the engines' pins on Metal4
       (GRT-0029), the detailed router stops on the other nets' guides on Metal5 (DRT-0155),
       and with the detailed router on every layer it still put 58 paths on Metal5. Dropped.
   * - fifteenth-7
     - The script of commit ``26a81d7``: no violation, no antenna, 48 nets rerouted, none
       untouched; 120 fill shapes of 368,730 taken out. Its sign-off passed ``frozen``,
       equivalence, ``rtl``, electrical limits and every layout check that had ended, and
       failed slack by 0.088 ns on the SPI address path into ``read_data[1]``: the only MUX2
       left for bit 1 sat 850 um from the read mux, and an ``a22oi_1`` drove 190 fF out to it
       (1.91 ns) and the mux 195 fF back (1.47 ns).
   * - fifteenth-8
     - ``make signoff`` of ``26a81d7`` on a fresh clone, stopped after the engine's layout when
       fifteenth-7's sign-off failed.
   * - fifteenth-9
     - Bits 1 and 8 joined through an inverter and a NOR2 each, of which the register file's
       surroundings have plenty: no violation, 49 nets rerouted, none untouched. Sign-off's
       slack, electrical, ``frozen`` and equivalence checks pass (setup +0.0295 ns and hold
       +0.0063 ns, both at the host link as in release 1.1), and ``read_data`` bits 1, 3 and 8
       are no longer among the five worst paths of the SPI address group (+1.181 ns).

Fifteenth-2's misses, and what changed:

* Slack: the SPI address path into ``read_data[3]`` missed its 8.51 ns budget by 0.019 ns. The mux
  that joins bit 3 to that bit's read mux sat 540 um from the NAND2 that drives it, a
  ``sg13g2_nand2_1`` that then drove 181 fF (1.64 ns). A base terminal now counts four times in
  the placement cost, which put that mux 210 um away.
* Fanout: the new flop's reset took the net of the nearest register file flop, already at the
  limit of 8. The reset is now taken from a net with room, and every base net that the change
  loads is checked against ``eco_max_fanout``.
* Frozen: ``layers`` lists the layers that the check holds unchanged, not those that may
  change; it now names TopVia1 to TopMetal2.
* Fill: ``density_fill`` made again after the route had changed 871 Metal4 fill shapes around
  344 new Metal4 paths; the base's fill is now kept but where the new wires need the room.

Release 1.1's ECO view
----------------------

Release 1.1's record left one figure unread: its ECO stage's view after the repairs on the
extraction, before the new nets' estimate is loaded, gave -2.171 ns of setup at one endpoint
(``eco_slack.rpt``). ``eco/base_eco_view.tcl`` replays that stage on a rebuilt base up to that
view and reads it out. It ran on the chip's ``9_route.odb`` of a rebuild of ``25422cd`` at twelve
threads (the same file, byte for byte, as run fourteenth-3's), with the flow's files of commit
``e54b811`` and four threads:

.. code-block:: text

   worst slack max -2.171
   tns max -2.171
   worst slack vertex u_spi.cmd_data[26]$_DFFE_PN0P_/SCD (..., sg13g2_sdfrbpq_1)
   Startpoint: u_spi.cmd_data[24]$_DFFE_PN0P_ (spi_sclk)
   Endpoint: u_spi.cmd_data[26]$_DFFE_PN0P_ (spi_sclk)
   ...  2.171   data arrival time
   ... 98.479   data required time
   ... 96.308   slack (MET)

The worst vertex is the scan input of a register of the SPI command, whose scan path from
``u_spi.cmd_data[24]`` arrives at 2.171 ns. Timed again as a path, it meets its 100 ns
period with 96.308 ns to spare, and ``report_checks -slack_max 0`` finds no violated path in
that view. The -2.171 ns reads as the arrival time at that pin against a required time of 0,
held for that vertex at that point of the session, and not as a path that misses. Why the timer
held it was not traced. The figure after the ECO's route, +0.283 ns, was release 1.1's.

Run fifteenth-10
----------------

``make signoff THREADS=12`` on a fresh clone of commit ``e54b811`` from an empty build folder,
from 05:20 UTC, uninterrupted. Its figures are the README's and release 1.2's.

* Release 1.1, rebuilt: the engine's final database and its LEF and three Liberty views came out
  byte for byte those of run fourteenth-3, and its GDS the same but for the library's time
  stamps (compared record by record). The chip's ``9_route.odb`` and ``final.odb`` came out byte
  for byte fourteenth-3's, so the ECO's base is release 1.1's final database.
* The ECO: its final database came out byte for byte trial fifteenth-9's. No cell was added,
  removed, moved or resized. 22 spares were taken, 49 nets routed again (22 new, 27 of release
  1.1's whose pins changed: 14 of its logic, two reset nets and the ties of the spares taken),
  no other net's wire changed, and 102 of the base's 368,730 fill shapes were taken out for the
  new wires.

  .. list-table::
     :header-rows: 1
     :widths: 14 12 18 56

     * - kind
       - taken
       - from the logic (um)
       - spares
     * - scan flop
       - 2
       - 122, 135
       - ``spare_26_5`` (``IRQ_STATUS`` bit 3), ``spare_20_5`` (``IRQ_MASK`` bit 3)
     * - NAND2
       - 7
       - 108 to 486
       - ``spare_20_2``, ``_26_2``, ``_21_2``, ``_25_2``, ``_18_2``, ``_24_2``, ``_23_2``
     * - NOR2
       - 5
       - 63 to 442
       - ``spare_26_3``, ``_20_3``, ``_19_3``, ``_23_3``, ``_25_3``
     * - inverter
       - 5
       - 15 to 195
       - ``spare_26_0``, ``_26_1``, ``_23_1``, ``_24_0``, ``_25_0``
     * - MUX2
       - 3
       - 75 to 176
       - ``spare_20_4``, ``_26_4``, ``_25_4``

  The distance is from the spare to the centre of the pins and cells that it joins. Layers
  (``eco_layers.rpt``), as paths of the nets' routes and fill shapes:

  .. code-block:: text

     layer       paths added  paths removed  fill added  fill removed
     Metal1               77             57           0             0
     Metal2              959            345           0            11
     Metal3              769            115           0             8
     Metal4              247              6           0            61
     Metal5               41              0           0            22
     Via1                 77             57           0             0
     Via2                405            119           0             0
     Via3                209             10           0             0
     Via4                 78              0           0             0

  Metal1 to Metal5 and Via1 to Via4 change, nine masks; TopVia1, TopMetal1, TopVia2 and
  TopMetal2 keep release 1.1's. The Metal1 paths are the vias' landings on the cells' pins.

* ``SIGNOFF PASS fit_engine: 28 passed``, setup +0.313 ns and hold +0.062 ns, as release 1.1.
* ``SIGNOFF PASS chinook_acq: 31 passed``, ``frozen`` among them (ports, clock tree, placement,
  base layers, pins, pin order, outline and TopVia1 to TopMetal2 with 0 changes; its own count of
  rerouted nets is 50), equivalence against the resynthesised 1.2 RTL and ``rtl`` against the
  1.2 RTL:

  - slack: setup +0.0295 ns at slow (``out_data[12]``) and output hold +0.0063 ns at slow
    (``out_data[8]``), release 1.1's to the picosecond; inside the chip +0.260 ns at the event
    counters' carry (``counters[225]`` to ``[228]``), against +0.283 ns in release 1.1, where
    seven nets of that path gained up to 1.3 fF each (the new wires pass through the register
    file; the coupling was read from the two runs' reports, not traced further); hold +0.051
    ns at fast in func, bist and shift, +0.167 ns at slow; spi_miso in shift +0.488 ns
    (+0.494 ns in 1.1);
  - the new paths (``eco/new_paths.tcl`` on sign-off's extraction, every mode at slow and
    fast): setup +1.741 ns at the least (func and bist, ``read_data[3]`` through
    ``read_bit_3``), hold +0.076 ns at the least (shift at fast, into ``IRQ_MASK`` bit 3
    through ``mask_3_next``) and +0.522 ns in func and bist; in func and bist the REVISION
    decode has no hold path, as it starts at the SPI command registers;
  - clocks: core_clk's spread in shift 1.102 ns at slow (1.106 ns in 1.1); adc_clk 0.355 ns;
    clock slew 135.1 ps;
  - electrical, crossings, DRC (0), LVS, antennas, routing and IR drop (0.74% VDD, 0.79% VSS)
    pass; mutants 27 of 30 and 20 of 20, none drawn in the new lines; coverage 99.5% of lines
    and 97.5% of branches.

* Project checks on its final databases, the chip's being release 1.2's: scan shift and capture
  (860 to 878 flops, nine lock-up latches), BIST (10,244 cycles, a fault flagged on each macro in
  turn), workload (window interval 16.00, record latency 42 cycles), four-state, the interrupt
  bench on the final netlist (its eight runs), utilisation (51.20% of the core), routed layers
  and flat timing (setup +0.029 ns in func and bist, +0.488 ns in shift; hold +0.051 ns in every
  mode) pass. The ECO's layer listing ran (above).
* The chains check failed: ``spare flop spare_26_5 has D not on a tie cell``, and the same for
  ``spare_20_5``. Its rule held every spare flop's data and scan inputs on ties, which the two
  spares that the ECO took into the logic no longer meet. The rule now holds a spare flop's scan
  inputs on ties, so that it stays off the chains, and lists a spare whose data input is driven
  as taken into the logic; its self-test plants a spare flop with its scan enable on ``scan_en``
  and catches it. Run again on this run's build with the rule of the landing commit, it passes
  (``4639 of 4639 flip-flops on a chain ... 40 spare flops off the chains, 2 of them taken into
  the logic (spare_26_5, spare_20_5)``), and its self-test catches all four planted faults. The
  run's own step stays failed; the pass is that later run on the same build.
* ``make signoff`` ended at 09:02 UTC with exit status 2, from the chains step alone; every
  other step and every self-test passed.
* The release bars, ``signoff run --release`` on this build, each with its own output folder:
  ``SIGNOFF PASS fit_engine: 29 passed`` and ``SIGNOFF PASS chinook_acq: 32 passed``.
* ``make handoff-views`` on this build wrote the engine's views and release 1.2's chip views
  (GDS, netlist, SPEF of each corner, each mode's SDC, pin map).

What was not done
-----------------

* TopMetal2 and its vias are the only masks that the ECO kept; it changes nine (Metal1 to Metal5
  and Via1 to Via4). Keeping the changed nets off Metal5 failed in the global router (the
  engines' pins are on Metal4) and then in the detailed router, which reads every net's guides
  (trials fifteenth-4 to -6), and was dropped.
* Sign-off counts 50 rerouted nets where the ECO's own comparison, opcode by opcode, finds 49
  (22 new and 27 of release 1.1's, no other). The one between them was not traced.
* The two new flops are off the scan chains, so scan neither loads nor observes them, and
  capture does not reach the next-state logic of bit 3 of either register (six gates); the
  other 14 gates are observed through ``read_data`` and ``irq``.
* The host link keeps release 1.1's margins, +0.030 ns of setup and +0.006 ns of hold at slow,
  below the 50 ps aim.
* A flat DRC of a signed-off build's merged GDS, the engine inside, was not run. Trial
  fifteenth-7's sign-off, which judged the engine flat for want of an engine run in its tree,
  gave 1,204 TM2Fil.c markers (TopMetal2 fill within 3.0 um of TopMetal2) at the engines and no
  other rule.

Fourteenth pass
===============

The fifth attempt at release 1.1 on the kit's standard-cell Liberty (revision 0.1.4). The
thirteenth pass left the cause of the ECO's long reroutes open; this pass found where they came
from and changed how the ECO routes its changes, where its hold delay cells go, the chip's fill
over the engines and, on the route, the buffering of macro outputs. The RTL, the benches, the
constraints, the floorplan and every stage before the chip's ECO are unchanged: the chip's
``9_route.odb`` and the engine's final database of run fourteenth-3 are byte for byte those of
run thirteenth-2.

Where the long reroutes came from
---------------------------------

Read on run thirteenth-2's databases, in sessions of the flow:

* Its ECO's first route took the level-5 core_clk net above the ``u_reg_file.tpl_row`` leaves,
  ``clknet_5_16_0_core_clk_in_regs``, from 2,520 to 5,378 um of global routing guides (summed
  along each guide's longer side), after resizing its driver and moving one sink to a new
  buffer, and ``u_tpl_1``'s collar leaf net from 1,987 to 4,522 um, with a detour west of engine
  0 and up to the copy A band. The first made the template row registers' clock late in shift:
  their hold misses went from -0.09 ns on the routed chip to -0.57 ns after the ECO's first
  route. The second made ``u_tpl_1``'s collar registers the latest in shift (1.455 ns).
* The ECO's collar leaf lies across the template stack: its driver sits between the two template
  macros, and its six registers above ``u_tpl_0``, between the macros and below ``u_tpl_1``. The
  routes go round the stack's west end at best.
* A wire taken out does not make the global router take the net again: only a changed pin does.
  The thirteenth pass's test, which took the collar net's wire out and routed incrementally,
  therefore rerouted nothing, and its result said nothing.
* On the routed chip, the collar net with two of its sinks moved to a new buffer was routed
  with 2,246 um of guides as the ECO runs, 2,146 um without the first route's layer
  adjustments (which the database keeps), and 1,807 um with every net's wire set aside while
  the router started. On the ECO's own result, with the drivers of all 634 nets that the ECO
  had changed moved by one site so that the router took them again, ``clknet_5_16_0`` came
  out at 2,664 to 2,858 um and the collar net at 1,742 to 1,843 um, with or without either
  change. The detours therefore came from the state of the ECO's own session, where the global
  router starts with every routed net's wires as obstructions and then routes the changes; the
  mechanism inside that session was not traced further.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - change
   * - the ECO's global routes
     - Every net's wire is set aside while the global router starts and routes the changes,
       and put back on every net that keeps its route before the detailed route, which then
       meets the real wires (``e0ab3bb``). The first route's layer adjustments are off in the
       ECO (``07907af``). Each route lists the nets whose guides grow over 1.5 times their old
       extent and 200 um.
   * - overflow on the ECO's routes
     - With the wires set aside, one unit of overflow at a routing unit of no capacity that
       holds a pin of its own net goes on to the detailed route, as one beside a macro pin of
       its net already did; any other overflow stops the stage (``0bfb4d2``).
   * - hold delay cells in the test modes
     - The test mode sessions write each hold miss with the cell input pins of its path, and
       the delay cells go in front of the pin with the most functional setup slack, shared
       where misses meet (``07907af``). Run thirteenth-4 had put four in front of
       ``u_reg_file.tpl_row[110]``'s D, whose functional path comes through the command decode,
       and missed setup by 0.322 ns; the shift hold path there comes straight from
       ``u_spi.cmd_data[14]`` through ``_20028_``'s A1, where the cells now go.
   * - fill over the engines
     - The final stage takes the chip's fill out again over the engines, whose GDS carries its
       own (``06bbd8d``): 4,484 TopMetal2 shapes on thirteenth-2's chip, which had given 4,119
       TM2Fil.a1 and 1,204 TM2Fil.c markers where the engine was checked flat with the chip.
   * - macro outputs on the route
     - The repairs on the route buffer a macro output over its capacitance limit, as they
       already did a macro input over its slew limit (``6135c9e``).

Trial fourteenth-0
------------------

The ECO of ``07907af`` (the hold delay cells by path, no layer adjustments) on a copy of run
thirteenth-2's build, from 22:30 UTC, stopped after its first route: ``clknet_5_16_0`` still came
out at 5,443 um against 2,520 um before, with four other nets over the new listing's bound.

Trial fourteenth-1
------------------

The ECO of ``e0ab3bb`` (wires set aside) on a fresh copy of run thirteenth-2's build, from 22:43
UTC. Its first route listed no net over the bound, and its detailed route ended without
violations. The repairs on the route then stopped the stage: their global route left one unit of
overflow on a delay cell's net at a unit of capacity 0 beside the template stack (1375.2, 1353.6
um), away from any macro pin.

Trial fourteenth-2
------------------

The ECO of ``0bfb4d2`` (the overflow rule) in the same folder, then the final stage, the GDS, both
levels' sign-off and the project's checks, from 23:03 UTC (``make signoff THREADS=12``; the chip's
settings file was thirteenth-2's, which differs only in a comment, so that the stages before the
ECO were not run again).

* The ECO on its own view: +0.288 / -0.041 ns before it, +0.283 / +0.007 ns after its first route
  (378 nets, none over the bound; ``clknet_5_16_0`` at 2,772 um, the collar net at 1,728 um),
  +0.283 / +0.051 ns after the repairs on the route (61 nets; the template row bits' shift hold
  misses there were -0.059 ns at worst, against -0.567 ns in thirteenth-2). The overflow of
  trial fourteenth-1 came again on the delay cell's net at ``_19836_``'s A1 and went on to the
  detailed route, which ended without violations. The link step again alternated out_clk's
  select delay between buf_16 and buf_8 over its three rounds (+0.0134, +0.0113 and +0.0121 ns
  on its sessions).
* After the repairs on the extraction, before the placement estimate of the new nets was loaded,
  the ECO's view read -2.171 ns of setup at one endpoint (thirteenth-2 read +0.288 ns there);
  after the first route it read +0.283 ns. Which endpoint it was was not read.
* ``SIGNOFF PASS fit_engine: 28 passed``.
* ``SIGNOFF FAIL chinook_acq: 29 passed; failed: electrical``: ``u_tpl_0``'s A_DOUT[35] drives
  66.62 fF at slow (limit 64 fF) in every mode. The repairs on the route had listed it at 0.067 pF
  and left it to sizing, which a macro has not. Setup +0.0295 ns at slow (``out_data[12]``, the
  host link; inside the chip +0.283 ns, the event counters), output hold +0.0063 ns at slow
  (``out_data[8]``), hold +0.051 ns at fast; in shift spi_miso +0.495 ns and hold +0.051 ns at
  fast; core_clk's spread in shift 1.106 ns at slow, set by an early register
  (``u_spi.frame_addr[4]``, 1.106 ns before the mean) with no register over 1.2 ns after it;
  clock slew 135.1 ps; IR drop 0.79%; DRC, LVS, antennas and routing pass.
* Project checks on its final databases: scan shift and capture, BIST, workload, four-state,
  utilisation (51.20% of the core), chains (860 to 878 flops, 2.1%), routed layers and flat
  timing (setup +0.029 ns in func and bist, +0.495 ns in shift; hold +0.051 ns) pass, with every
  self-test.

Run fourteenth-3
----------------

``make signoff THREADS=12`` on a fresh clone of commit ``07907af`` from an empty build folder,
from 22:31 UTC. During the chip's detailed route ``06bbd8d`` (fill), ``e0ab3bb`` (wires set
aside), ``0bfb4d2`` (overflow rule) and ``7e3c4fe`` (a comment) were pulled into the clone; no
input of an earlier stage changed. Its first chip ECO, of ``7e3c4fe``, ran through the final
stage and the GDS. Once trial fourteenth-2 had failed electrical, the run was stopped at 00:24
UTC and ``make signoff`` started again in the same folder with ``6135c9e`` (macro outputs on the
route) and ``25422cd`` (the pending list emptied) pulled in, which made the chip's ECO, final
stage and GDS again. Every stage therefore ran on ``25422cd``'s files. Its figures are the
README's and release 1.1's.

* The engine's final database and the chip's ``9_route.odb`` came out byte for byte those of
  run thirteenth-2 (compared by checksum). ``SIGNOFF PASS fit_engine: 28 passed``, setup +0.313
  ns, hold +0.062 ns.
* The ECO on its own view: +0.288 / -0.041 ns before it, +0.283 / +0.007 ns after its first
  route (378 nets, none over the listing's bound), +0.283 / +0.051 ns after the repairs on the
  route (61 nets; two template macro outputs, ``u_tpl_0``'s A_DOUT[35] and A_DOUT[56], got a
  buf_8 beside the pin), the same after the link step's three rounds and the last repairs. The
  one unit of overflow of trial fourteenth-1 came again at ``_19836_``'s A1 in each route of the
  repairs, and once at ``_19912_`` in the last repairs, and went on to the detailed route; each
  detailed route ended without violations. The hold delay cells of the test modes went in front
  of 65 pins in all; none was taken out again for setup.
* ``SIGNOFF PASS chinook_acq: 30 passed``:

  - slack: setup +0.0295 ns at slow (``out_data[12]``, the host link); inside the chip +0.283 ns
    (``u_reg_file.counters``); output hold +0.0063 ns at slow (``out_data[8]``); hold +0.051 ns
    at fast in func, bist and shift, +0.167 ns at slow; spi_miso in shift +0.494 ns;
  - clocks: core_clk's spread in shift 1.106 ns at slow, set by ``u_spi.frame_addr[4]`` 1.106
    ns before the mean, 0.683 ns at typical and 0.449 ns at fast; adc_clk 0.355 ns; clock slew
    135.1 ps;
  - electrical, crossings, DRC, LVS, antennas, routing and IR drop (0.74% VDD, 0.79% VSS)
    pass.

* Project checks on its final databases: scan shift and capture (860 to 878 flops, nine
  lock-up latches), BIST (10,244 cycles, a fault flagged on each macro in turn), workload
  (window interval 16.00, record latency 42 cycles), four-state, utilisation (51.20% of the
  core), chains, routed layers and flat timing (setup +0.029 ns in func and bist, +0.494 ns in
  shift; hold +0.051 ns in every mode) pass, with every self-test.
* The release bars, ``signoff run --release`` on this build, each with its own output folder:
  ``SIGNOFF PASS fit_engine: 29 passed`` and ``SIGNOFF PASS chinook_acq: 31 passed``.

Margins
-------

Release 1.1 aimed at 50 ps or more on every setup and hold path at sign-off and a spread of at
most 1.14 ns. What run fourteenth-3 gives against that aim:

* core_clk's spread in shift, 1.106 ns: met. With the ECO's routes at their old lengths no
  register comes late; the spread is set by the earliest register, ``u_spi.frame_addr[4]``.
* spi_miso against the tester's strobe in shift, +0.494 ns: met.
* Inside the chip: setup +0.283 ns and hold +0.051 ns: met.
* The host link outputs, +0.0295 ns of setup and +0.0063 ns of hold at slow: not met. Each
  output's window between setup and hold at slow is set by the output pads' rise and fall
  asymmetry into the 10 pF board load and by OCV on the pad delay; the ECO's link step places
  out_clk's select delay and the data select leaves in that window by timing each size on the
  routed chip, and its three rounds alternate between two sizes of out_clk's select delay
  (+0.0134, +0.0113, +0.0121 ns of least margin on its own sessions). Best on revision 0.1.4:
  +0.023 ns of setup and +0.008 ns of hold (run thirteenth-2). A wider window needs the link's
  timing at the board, not a size.

Noticed and left
----------------

* The ECO's view read -2.171 ns of setup at one endpoint after the repairs on the extraction,
  before the new nets' placement estimate was loaded (trials fourteenth-2 and run fourteenth-3
  alike), and +0.283 ns after the first route. The endpoint was not read; the delay cells kept
  under the timing rule are judged in that state.
* The mechanism inside the ECO's session that lengthened its routes was not traced: the fix
  takes the wires out of the global router's view rather than change what it does with them.
* A flat DRC of the merged GDS with the engine inside was not run on release 1.1.

Second full pass
================

The chip from synthesis to GDS on a floorplan whose routing passages were sized from the first
pass's global routing, and the engine rebuilt with the flow's new scan-enable timing. The runs
below are the ones that changed something.

Floorplan trials (run second-1)
-------------------------------

The first full pass's chip never finished global routing: after three rounds it still had about
18,000 overflows, in gcells with no capacity, where nets crossed the band macros north to south,
the template macros, and engine 1 east to west (run first-6). Each trial below took the
first pass's netlist and engine views through the floorplan, placement and the clock tree with 4
threads, then three rounds of global routing with the stage's layer adjustments. Overflow is the
router's total over Metal2 to Metal5 after those three rounds; the slack is the clock tree
stage's own report (both corners, estimated parasitics).

======== ============================================================ ======== ==================
trial    floorplan                                                    overflow setup after tree
======== ============================================================ ======== ==================
first-6  first pass: 40 um corridors and band gaps, 80 um stack gaps  18,019   -0.65 ns (modes)
v1       corridors and band gaps 100 um                               11,760   -1.05 ns
v2       v1, the global placer kept out of the corridors              8,628    -2.06 ns
v3       v2, band gaps over the stack's middle, 120 um stack gaps     6,002    -0.40 ns
v4       v3, 160 um band channels                                     4,990    -0.64 ns
v5       v4, the global placer kept out of the stack's channel        2,048    -0.27 ns
v6       v5 with 120 um band channels                                 2,896    -0.33 ns
v7       v5 with the template macros' pins facing outwards            2,682    -1.56 ns
======== ============================================================ ======== ==================

Maps of the overflow over the macro outlines showed what each step removed. In first-6 and v1,
vertical overflow covered the north band's east macros, where the logic above the stack reached
the band channel's pins straight across them, and the template macros, where cells of other units
that the placer had put into the stack's channel met the rest of the middle band. Horizontal
overflow ran straight through engine 1 between the east end and the stack's gap. With the band
gap over the stack (v3) and wider band channels (v4), the bands cleared; with the stack's channel
kept free of cells (v5), most of the template crossings went. v5's global routing stage, run whole
(30 rounds allowed), ended without overflow after 26 rounds, and v5 is the committed floorplan.

The flow and the RTL changed at the same time, each for a reason of its own:

- The flow's free scan enable had no input delay, so hold repair found 3,580 scan-enable pins
  short against the clock tree and put about 1.1 ns of delay cells at the root of the net, which
  then missed its own setup by 2.97 ns at global routing in v5. It now takes the tester's earliest
  change, 5 ns after the edge, as the shift mode's constraints do.
- The baseline restorer's step loop (``u_baseline.baseline``) was v5's worst path after the clock
  tree (-0.27 ns) and -1.69 ns at global routing: the sum of the two samples ran ahead of the
  subtraction, two carry chains in one cycle. The step is now one carry-save layer and one adder,
  proved equal to the old step by a SAT miter on its combinational logic.

Engine (run second-2)
---------------------

The engine was rebuilt from its floorplan stage with 8 threads and the flow's new scan-enable
timing. Hold repair no longer pads its scan-enable net, and its cells came out 450 um2 smaller
(265,296 against 265,746 um2). Its whole sign-off run with ``--record`` ended::

    SIGNOFF PASS fit_engine: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

with setup +0.399 ns at the slow corner and hold +0.109 ns at the fast corner (against +0.533
and +0.103 ns in run first-5), IR drop 0.045% on VSS and 0.045% on VDD, 11.71 mW in the sustained
workload, coverage 99.1% of lines and 94.4% of branches, and mutants 28 of 30 and 15 of 20.

Chip (run second-3)
-------------------

The chip was rebuilt from synthesis with the committed floorplan (the trial v5's), the new
scan-enable timing and the new baseline step, with 8 threads.

====================================== =========================================================
stage                                  result
====================================== =========================================================
placement                              27,629 cells, 485,372 um2; cells plus macros 45.8% of the
                                       core, engines counted by their cells
clock tree                             setup -0.07 ns, hold +0.05 ns (both corners, estimated)
global routing                         no overflow after 79 rounds, two clock nets' non-default
                                       rules given up on the way
====================================== =========================================================

Global routing then showed what the placement estimate had hidden. The placer had split the
register file's read multiplexer and other logic across the template stack, so nets between the
two sides went round through the stack's gaps or further, and some of them came out several
millimetres long. Setup repair on the routes took 15 minutes to go from -5.9 to -4.1 ns (worst
at ``u_template.u_tpl_1.u_macro/A_DIN[39]``), and hold repair, which reroutes after every buffer,
had placed none after 30 minutes with 1,505 endpoints short. Both were turned off for the chip at
this stage, leaving the clock tree stage's repair and the extracted timing. Antenna repair then
placed 980 diodes and 46 jumpers, and its reroute marked 49,732 guides as congested, which the
detailed router refused until the stage wrote them again unmarked.

The detailed route began with 31,227 violations, about 12,000 after its first round at about 7
minutes a round. With the time left in the pass, the chip took four rounds and went on with the
violations that were left; its antennas are reported and not repaired, and the ECO is off.

The chip reached sealed GDS. Its final stage now gives a suffix to the nets that the engines'
clock taps drive, which bore the taps' own names and stopped Yosys in sign-off's first run. The
whole sign-off run in every mode (func, shift, bist) then reported, before its DRC had finished::

    PASS  lock, design, bench (18 of 18), coverage, sdc (32 of 32), mutants
    pass, but for a stale pending row: size, placement, parasitics, corners, grid, gatesim,
          power, macros, ir
    fail setup/func/slow_1p08V_125C: -8.2765 ns, u_rec_fifo.g_entry[5].entry[30]$_DFF_P_/Q to
          u_out_ddr.rise_q[14]$_DFFE_PN0P_/D; 140 of 10945 endpoints miss
    fail output_setup/func/slow_1p08V_125C: -0.17217 ns, host_clk to out_data[15]
    fail hold/func/slow_1p08V_125C: -0.61991 ns, u_rec_fifo.g_entry[8].entry[25] to entry[26]/SCD
    fail output_setup/shift/slow_1p08V_125C: -0.92333 ns, u_spi.miso_shift[31]$_DFF_NN0_/Q to spi_miso
    fail routing: 1,385 violations, 83 shorts; 52 pad nets on TopMetal2
    fail lvs shorts: 9 shorts
    fail antenna nets: 108 nets, worst ratio 584.66 against 200
    fail clocks: adc_clk port skew 0.99 ns, core_clk port skew in shift 3.34 ns, clock slew 1,273 ps
    fail equiv, rtl: the engines' scan inputs differ (lock-up latches on the chains)

Structure, crossings and electrical failed in that run on the configuration: the lock-up latches
were not listed, the chip had no [[crossing]] entries, and the pads' board-load pins were named
as module pins. With the entries now in ``signoff/chinook_acq.toml``, a run with ``--only
structure,crossings,electrical`` on the same layout passed the crossings, left three dead buffers
under structure, and gave the electrical misses in ``signoff/pending``.

On the same final netlists the project's checks gave: scan shift PASS through all eight chip
chains and both engine chains; four-state PASS; chains PASS (4,463 flops, 847 to 848 a chain);
utilisation 47.50% (at most 52%); and flat timing, after its SDC stopped naming the engines'
scan inputs as endpoints where they are hierarchical pins::

    RESULT func  slow setup WNS   -8.344 ns  TNS   -139.743 ns
    RESULT func  fast hold  WNS   -0.505 ns  TNS    -90.149 ns
    RESULT shift slow setup WNS   -0.965 ns  (spi_miso)
    RESULT bist  slow setup WNS   -8.344 ns

Each check's self-test caught its bad inputs. The chip's hand-off views were built with ``make
handoff``. The timing misses come from the floorplan: the placer split logic across the template
stack, and the routes between the two sides run round it. Next: keep the middle band's logic on
one side of the stack or open a passage through it, then repair timing after global routing.

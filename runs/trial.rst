Trial netlist
=============

The first synthesis and placement of both levels at full size, on the
floorplan of the specification, with scan flops swapped in before placement.

Cell counts
-----------

Counted by ``flow/synth.tcl`` into ``reports/synth_cells.rpt`` of each
level.

=========== ============= ============= ======== ====== ============
level       all cells     logic cells   buffers  flops  clock gates
=========== ============= ============= ======== ====== ============
fit_engine  19,745        18,309        1,435    1,158  1
chinook_acq 18,332        16,765        1,565    4,300  50
=========== ============= ============= ======== ====== ============

The chip level excludes the two engines, which it holds as hardened blocks.
The whole chip is about 57,800 cells, against the plan's estimate of about
31,000. The eight 16x14 multiply lanes of each engine dominate, because the
kit has no full-adder cell and every lane is built from Booth rows and
carry-save gates. Both levels stay under their ceilings (28,500 and 45,000
logic cells at 1.5 times the planned size). ``NUM_ENGINES`` stays at 2.

Engine timing
-------------

The first estimate of the engine RTL gave -0.54 ns, at E5. ABC leaves flop
outputs unbuffered, and the Booth digit flops drove 153 loads each. With
fanout repair the worst path moved to E1 at +1.0 ns in the unit estimate.
After placement, with scan flops in, the worst path is the E6 lane add:

::

    Startpoint: g_lane[4].u_lane.sum_q[4]$_DFF_PN0_
    Endpoint: g_lane[4].u_lane.residual[6]$_DFFE_PN0P_
    setup slack, slow                0.074 ns
    hold slack, fast                 0.168 ns
    standard cells                   20576
    core area                        381024 um2
    utilisation                      65.5 %

========================= ============= ============
figure                    before        after
========================= ============= ============
worst setup (ns)          -0.54 (RTL)   +0.074 (placed)
utilisation               \-            65.5%
========================= ============= ============

The engine's core came out at 0.381 mm2, against the plan's 0.30 mm2 slot,
so the chip floorplan was redrawn around the measured engine.

Later flow runs
---------------

The flow run that CI repeats (trial-4) gave the engine -0.042 ns of setup at
the slow corner and +0.169 ns of hold at the fast corner, at 66.6%
utilisation, after the scan and reporting changes to the flow. The chip
(trial-5) placed at 59.2% utilisation of a 4.29 mm2 core:

::

    func   slow  setup     -4.130 ns  TNS    -77.878 ns  u_out_ddr.fall_q[1]$_DFF_NN0_/Q -> out_data[1]
    func   fast  hold      -0.742 ns  TNS   -100.764 ns  u_rec_fifo.g_pointer_sync[4]...stage_1/Q -> u_clock_reset.u_out_reset_sync.q/SCD
    shift  slow  setup     -1.796 ns  TNS     -4.344 ns  rst_n -> u_out_ddr.fall_q[15]$_DFF_NN0_/RESET_B

The host link paths are timed against the forwarded out_clk with ideal
clocks, so the host_clk insertion delay that the data and out_clk share is
missing. They are judged after the clock tree. Hold is not repaired before
the tree either. An earlier chip placement showed the template macro's read
data into the BIST compare at -0.636 ns, and the compare was split over two
cycles in the RTL. The chip's core_clk paths have not been read again since.

The chip die came out slightly wider than tall (2,805 by 2,760 um), not
portrait: the middle row of front end, engine, template stack, engine and
east logic sets a core width of 2,094.5 um, above the 2,066 um that 52%
utilisation alone would give. It stays open. In the last flow run the
engines' two chains of 579 flops each were joined into chip chains 0 to 3,
which gives eight chains of 829 to 830 flops with 7 lock-up latches.

Not checked
-----------

Clock trees, routing, extracted timing, the shift and BIST modes on a placed
chip, and hold after the tree were not run in this pass. The chip's
placement figures are recorded with the next run.

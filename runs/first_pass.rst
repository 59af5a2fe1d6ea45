First full pass
===============

Both levels from synthesis to GDS with the flow's new stages (clock tree, global and detailed
routing, ECO, fill, extraction, stream-out with the seal ring at the chip), then ``signoff run``
whole at each level. The runs below are the ones that changed something.

Engine
------

The first routed engine (run first-1) routed clean with no antenna fault, but sign-off read
-0.49 ns of setup at the slow corner. The worst path runs from ``input_sample[23]`` through an
under-sized ``inv_1`` and ``nor2_1`` into ``right_q[5]``. The flow had judged the same path as
met at global routing, because the extracted capacitance of its long nets came out 1.3 to 1.8
times the global-route estimate::

    net driver        estimate (fF)   extracted (fF)
    input_sample/Q    107             140
    _30934_/Y         115             196
    _32496_/Y          68             124

The slow corner's capacitance estimate went from 1.11 to 1.4 times the platform values, and
the margin for setup repair at the tree and at global routing stayed at 0.2 ns. The same run
also showed engine chain 0 cut off from ``scan_out[0]``: synthesis ties both scan outputs from
one cell, the floorplan stage's buffer removal left both ports on one net, and the scan stage
drove that net from chain 1. Each scan output now gets a net of its own. The scan inputs,
which reach their chains only after the ports are buffered, get their own port buffers, which
the electrical check asked for.

============================ ============= ============= ============
figure (sign-off)            first-1        first-2        first-4
============================ ============= ============= ============
setup, slow corner           -0.490 ns     -0.855 ns     +0.533 ns
hold, fast corner            +0.105 ns     +0.092 ns     +0.103 ns
failing checks               slack,        slack         none
                             electrical,
                             power, ir,
                             gatesim
============================ ============= ============= ============

Run first-2 had the setup margin of 0.4 ns but the old capacitance estimate, and the long nets
still came out slower than planned. Run first-4 is the current flow. Its whole sign-off run passed
every check at the engine: bench, coverage (99.1% of lines, 94.4% of branches), mutants,
gate-level runs, equivalence, crossings, placement, routing with no marker, antennas, DRC and
LVS with no error, grid, IR drop of 0.05% (0.57 mV) fed over the engine's TopMetal1 pins,
11.7 mW in the sustained workload, clock skew 0.20 ns and port skew 0.14 ns. DRC did not
check density, as its note says.

Chip
----

The first clock tree at the chip showed five faults, each fixed before the rebuild.

- The engines' own trees take about 1.6 ns, which the tree builder did not take from the
  chip's tree, so engine outputs reached chip registers 1.5 ns late (-3.9 ns at
  ``u_reg_file.counters``). Each engine's clock pin now gets a tap of its own from the root net
  of the core tree.
- Setup repair strung up to 50 ``rebuffer`` cells in series on side paths. Runs of four or more
  such cells that each drive only the next are taken out again after each repair.
- The host clock net had been buffered by placement repair, so the tree builder skipped it
  (CTS-0105) and the host domain had no tree. The 19 edge-mux selects now hang on a net of
  their own from a buffer beside the host_clk pad, and the host clock net is held unbuffered
  until the tree is built.
- Lock-up latches sat between rising-edge and falling-edge flops of different trees, where the
  latch opens on the capture edge (-0.27 ns of hold in shift at ``u_out_ddr.fall_q``). Chains
  now run every falling-edge flop first and take a latch only between flops that capture on the
  same edge.
- One tie cell drove 3,862 pins across the die and global routing overflowed. Every constant
  pin now gets its own tie cell.

Two RTL changes followed from the reports. The template collars register the macro's read
data before they compare, since the 5.5 ns access and the byte compare missed the period by
1.7 ns in func and bist. The event counters take their increments one cycle late, since the
engine busy flag through window dispatch into the 32-bit add missed by 2.1 ns. ``spi_miso``
moved to the 30 mA pad, because in shift it leaves on the falling core_clk edge and missed
the tester's strobe through the 16 mA pad.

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
figure (sign-off)            first-1       first-2       first-4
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

Run first-5 rebuilt the engine from an empty build folder with 8 threads, with the flow as
committed for the chip's rebuild. It gave the same figures, and its whole run with
``--record`` ended::

    SIGNOFF PASS fit_engine: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

On the same database the project's checks passed: the scan shift through both chains (579
flops each, every bit checked), the chain rules (1,158 of 1,158 flops on a chain, 0.0%
imbalance) and the four-state run on the RTL.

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

The rebuild (run first-6) took the chip with these changes through the clock tree. The flow's
check of every mode, one corner each on estimated parasitics, then read::

    func   slow  setup  -0.651 ns  TNS  -26.304 ns  host_clk -> out_data[15]
    func   fast  hold    0.050 ns  TNS    0.000 ns
    shift  slow  setup  -1.893 ns  TNS   -1.893 ns  u_spi.miso_shift[31]/Q -> spi_miso
    shift  fast  hold    0.050 ns  TNS    0.000 ns
    bist   slow  setup  -0.651 ns  TNS  -26.304 ns  host_clk -> out_data[15]
    bist   fast  hold    0.050 ns  TNS    0.000 ns

Inside the core the worst path is the histogram's U2 add at -0.625 ns, where the read
register at the macro pins is clocked 0.9 ns after the U3 register, behind the deeper gated
tree of the macro wrapper. The host link misses its window because a rising word meets a
falling ``out_clk``, whose pad delays into 10 pF differ, and the 5% OCV acts on the two pad
paths, which share nothing after the select buffer. MISO in shift leaves on the falling edge
through the spi clock mux and its own tree, about 5 ns after the core clock pin.

Global routing overflowed in the first tries. The first cause was a single tie cell with
3,862 pins. With that split, the overflow sat in the template channel and the gaps beside the
stack, which carry all the template macros' pins, and in gcells over the macros and engines
with no capacity at all. Widening the channel from 60 to 120 um and the gaps from 40 to 80 um,
and keeping more of each layer at the chip (adjustments 0.3, 0.2, 0.1 and 0 on Metal2 to
Metal5), brought the overflow after three rounds from 57,314 to 18,019. The rest sits where the
corridor above engine 1 meets the east edge of the north band (die x 1,870 to 1,890 um, y 1,780
to 1,840 um).

On the chip's database after the clock tree, with each engine's final netlist under it, the
project's checks gave:

========================== ======================================================== ======
check                      figure                                                   result
========================== ======================================================== ======
scan shift                 eight chains of 846 to 848 shift cycles, every bit       pass
chain rules                4,463 of 4,463 flops on a chain, 847 to 848 flops (0.1%) pass
four-state, netlist        no output X or Z after reset, ID read 0x43484B41         pass
utilisation                52.88% of the core (target 52%)                          fail
========================== ======================================================== ======

The floorplan allowed 1.2 times the chip's own synthesised cell area for the tree and repair
buffers, and the clock tree alone took it to 1.29, so the core came out 0.9 points fuller than
planned. Global routing, at 30 rounds and again after disabling the clock nets' non-default
rules, had not finished when this record was written, so the chip has no routed database,
GDS or whole sign-off run yet.

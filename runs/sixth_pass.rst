Sixth pass
==========

The sixth pass takes the chip of run fifth-6 from its global route towards sealed GDS and
sign-off. It starts from why fifth-6's detailed route stopped falling at 258 violations.

Why fifth-6's detailed route stalled (run fifth-6)
--------------------------------------------------

The cell area of fifth-6's databases, counted in 40 um bins (standard cells only, macros and
pads aside), showed a block of the middle band, east of the template stack and above it
(about x 1,520 to 1,840 um and y 1,320 to 1,720 um on the die), filled to 0.92 on average and
0.97 to 0.99 in its worst bins, where placement had left it at 0.61:

=========================== ============ ============ ===============
stage of fifth-6            placement    clock tree   global routing
=========================== ============ ============ ===============
mean density in that block  0.61         0.81         0.92
hold delay cells, chip      0            1,506        3,862
=========================== ============ ============ ===============

The block holds the record FIFO: 817 of its 826 flops and, after global routing, 1,407 hold
delay cells (``dlygate4sd3_1``, 23,000 um2). Global routing's hold repair started from
-2.36 ns at ``u_rec_fifo.g_entry[13].entry[9]/SCD``. On the clock tree database with global
routes (slow corner), the entry's clock gate hung on ``clkbuf_leaf_19_core_clk_in``, whose net
read 0.80 pF and 1.69 ns::

    clknet_leaf_19_core_clk_in  driver at (1,780, 1,452) um
        three record FIFO clock gates beside it, clkload0 beside it
        spare_15_5, spare_16_5   (1,823, 1,130)
        spare_10_5, spare_12_5   (2,166, 816) and (2,306, 816)

Fifth-3 had taken the spare flops off the clock while the tree is built and put each on the
nearest leaf with room under the fanout limit. The leaves near the spare clusters were full, so
the nearest leaf with room was often far away: leaves 13, 18, 19, 53, 83, 154 and 172 each
reached spare flops 400 to 1,100 um off. The record FIFO's entries then came up to 1.5 ns after
their writers, and hold repair filled the block with delay cells. The detailed router's last
rounds spent most of their time in a few workers there, on Metal2 spacing and shorts.

Spare flops beside their leaf (run sixth-1)
-------------------------------------------

A spare flop further than 100 um from the leaf that it joins now moves beside that leaf, with
a tie cell of its own for its data, scan and reset inputs (a tie cell left without a load goes).
In sixth-1, built from fifth-6's placement with that change, 42 of the 45 spare flops moved,
110 to 1,188 um. The spare flops are therefore no longer spread over the die: they sit at the
clock tree's leaves, where a change would need a flop.

Clock tree and global routing runs (sixth-1 to sixth-4)
-------------------------------------------------------

All four start from fifth-6's placement (its synthesis to placement stages, unchanged) and run
the clock tree and global routing stages with the committed scripts of their time. Run sixth-2
also set the global routing adjustments to 0.5 on Metal2 and 0.3 on Metal3 (the chip keeps
0.3 and 0.2), and run sixth-3 tried taps of their own for the registers and clock gates north
and south of the engines (the script was not kept).

In sixth-1 the worst hold path at global routing moved to copy B, and the record FIFO still
took 1,122 delay cells. Its worst path there (fast corner, global routes) was a write into an
entry, 1.03 to 1.09 ns short: the entry's clock gate hung on a net of the clock gate and macro
tree that also reached the host clock mux's ``core_clk`` input beside the east pads, 650 um
away (0.41 pF, 0.83 ns). Run sixth-4 gives that input an early tap of its own, as the SPI clock
mux has had since fifth-5.

Sixth-3's taps made copy B's flops later still behind the tap and copy B's clock gate (5.54 ns
of insertion against 4.53), the tree stage put in 1,056 hold cells, and global routing started
from -6.56 ns of setup; it was stopped there. Sixth-2 ended its first global route without
overflow after 16 rounds (sixth-1 kept one Metal3 gcell over after 30), but its hold repair
started from -3.36 ns, and the incremental route after legalisation stopped with GRT-0183
(heap underflow in 3D maze routing) on a tie net. That is a known fault of this OpenROAD
version after repairs; the stage now routes every net again when an incremental route stops
so, which no run has needed since.

=============================== ========== ========== ========== ========== ==========
figure                          fifth-6    sixth-1    sixth-2    sixth-3    sixth-4
=============================== ========== ========== ========== ========== ==========
tree stage hold cells           \-         560        560        1,056      536
global routing wire             5.25 m     5.27 m     5.49 m     5.59 m     5.18 m
overflow after first route      0          1          0          0          0
setup before its repair (ns)    -2.17      -3.84      -3.00      -6.56      -1.67
hold before its repair (ns)     -2.36      -2.36      -3.36      \-         -1.92
hold TNS before it (ns)         -1,400     -933       -1,555     \-         -135
delay cells in the chip         3,862      3,447      \-         \-         2,142
40 um bins over 0.9 cell area   90         76         \-         \-         38
record FIFO block, mean         0.92       0.92       \-         \-         0.83
stage end, setup / hold (ns)    -0.52      -0.62      stopped    stopped    -5.30
                                / -0.29    / -0.42                          / -3.03
routed again, setup / hold (ns) \-         -1.18      \-         \-         -4.34
                                           / -0.62                          / -1.15
=============================== ========== ========== ========== ========== ==========

The stage's own end report reads the global routes where it can and the placement estimate
where antenna repair has left it no routes (sixth-1); "routed again" is a fresh global route of
the stage's database with the same adjustments, timed on its routes.

Why sixth-4 lost setup in its global routing stage
--------------------------------------------------

Sixth-4's setup repair on the global routes ended at -0.93 ns, and the legalisation that
follows its hold repair took it to -7.09 ns (``u_template.u_tpl_1.u_macro/A_DIN[49]``), of
which sizing on the legalised routes won back 1.85 ns. A copy of the stage that stops after
that legalisation (same database, same scripts) lists the cells moved more than 40 um: 43,
all but one of them ``wire*`` buffers of the electrical repair on global routes, every one
placed on a band macro row against the core's north or south edge (y 340.2 or 2,577.96 um,
within x 1,175 to 1,825 um) and legalised 140 to 249 um into the band's channel::

    wire22721 sg13g2_buf_8  246.7 um  from (1,492.8, 340.2) to (1,497.6, 582.1)
    wire22713 sg13g2_buf_8  248.6 um  from (1,703.5, 2,578.0) to (1,700.6, 2,332.3)

The north and south signal pads (``rst_n``, ``test_mode``, ``core_clk``, ``scan_en``, ``irq``
and the SPI pads) sit in the middle of their sides, behind a row of band macros. The repair
buffers their long nets at points of the nets' Steiner trees, which lie over the macros; the
legaliser then puts the buffers on the far side of the macro row, and the nets run round it
twice. Sixth-1 had the same kind of moves (its stage ends with placement estimates, since
antenna repair left it no routes to time, so its report hid them; routed again it read
-1.18 ns). This is not fixed in this pass: the way on is to keep such buffers on the pad's side
of the macro row (the band gap, or the free ends beside the bands), or to move those pads to
the ends of their rows.

Sixth-4 to detailed routing
---------------------------

Sixth-4 was taken to detailed routing for its lower cell density, although sixth-1's timing
on global routes was better: fifth-6 had shown that a block at 0.92 stalls the router, and a
routed chip with timing misses is worth more now than a better-timed one that does not route.
The router's rounds on ten threads (the first attempt, with the sixteen rounds of the time)::

    round   0       1       2       3     4     5     6     7     8     9     10    11
    viol.   27,349  10,947  10,160  898   422   284   220   167   156   140   140   136
    min.    6.0     5.0     4.8     5.4   3.4   2.1   1.7   2.0   4.0   3.6   4.2   5.6

against 433 after round 6 and 258 after round 13 in fifth-6. The count stalled at 136 to 140
on Metal2 (91 spacing and 40 shorts after round 10) with rounds getting longer, and sixteen
rounds followed by sixteen more after antenna repair would have taken about three hours. The
attempt was stopped in round 12, and the route was run again from the same global routes with
ten rounds and three after antenna repair, as the chip's settings now give.

Run again with ten rounds, the route stood at 140 violations after round 9, as in the first
attempt (the router repeats itself at a given seed). Antenna repair then found 107 nets over
the ratio and placed 164 diodes, and the three rounds after it left 293 violations and 9 nets
over the antenna ratio::

    after the diodes   initial  round 1  round 2  round 3
    violations         5,954    1,042    780      293

    Metal2 spacing 183, Metal2 shorts 76, Metal3 shorts 18, Metal4 shorts 8, others 8

268 of the 293 lie in one 200 x 300 um block beside the east stack gap (x 1,700 to 1,800 um,
y 1,300 to 1,600 um), the record FIFO's, whose 40 um bins read 0.90 to 0.98 of cell area.
The nets in the most violations are the record FIFO's gated clock nets
(``clknet_1_*_u_rec_fifo.g_entry[*].entry_clk``, 9 to 44 each), which the tree builder gives
a non-default rule of double spacing, and nets of the entries' write data. Three rounds after
the diodes were too few for that block; the first route's 140 were the same kind in the same
place.

Run sixth-4 to sealed GDS and sign-off
--------------------------------------

The ECO stage was left out of sixth-4 for time: ``10_eco.odb`` is its ``9_route.odb``. The
final stage, the GDS with the seal ring and the fill step then took six minutes. A copy of the
ECO stage run on the routed database afterwards found +0.18 ns of setup and -0.67 ns of hold on
its own extraction, put in 23 hold buffers and marked 757 nets to route again, and its
detailed route stopped at once with DRT-1010 (non-orthogonal wires) on nets it had not touched,
all at the edges of the band macros, the template macros and the engines (y 720.0, 1,118.3,
1,238.6, 2,198.1, 2,358.3 and 1,864.0 um). The chip's settings now turn the stage off, with
that reason, until it is mended.

The whole sign-off run on sixth-4's GDS (``signoff run signoff/chinook_acq.toml -j 8
--record``) ended::

    SIGNOFF FAIL chinook_acq (not signed off): 18 passed; failed: equiv, rtl, crossings;
    open: bench, coverage, routing, antenna, drc, lvs, slack, clocks, electrical

``equiv`` and ``rtl`` passed every item and failed only because ``signoff/pending`` still held
rows for their fourth-pass misses at the engines' scan inputs; the rows are gone. ``crossings``
failed on the scan path from ``adc_data[3:0]`` into the engines' scan inputs, which the chains
of the fifth pass reach without the lock-up latch that the old entry named; the entry now names
the new path, and ``signoff run --only crossings,equiv`` (its own output folder) passes both.
A second whole run on the same GDS with the configuration as committed (``--out
build/signoff/chip6``, ``--record``) ended ``SIGNOFF OPEN chinook_acq (not signed off): 21
passed; open: bench, coverage, routing, antenna, drc, lvs, slack, clocks, electrical``, with
the same figures.
The open checks, against run third-2 on the old floorplan:

=============================== ============================== ==============================
check                           third-2                        sixth-4
=============================== ============================== ==============================
setup, slow (func, bist)        -0.951 ns, 12 endpoints        -0.029 ns, 8 host link outputs
spi_miso in shift               -1.27 ns                       +0.81 ns
hold                            -0.042 ns (shift)              -0.684 ns slow, -0.392 ns fast
routing                         104 and shorts over macros     106 and 24 shorts, no supply
LVS                             6 shorts, VDD to VSS           13 signal shorts
antennas                        93 nets                        9 nets
DRC                             Metal2 and Metal5 markers      35 spacing, 1 Metal3 coverage
core_clk port skew in shift     3.06 ns                        3.64 ns
clock slew, typical             604 ps                         1,427 ps
IR drop                         passes                         0.61%
=============================== ============================== ==============================

The hold misses are all in copy B, from ``u_copy_b.ro_pair[2]`` into ``u_copy_b.u0_addr``, the
paths that the global routing stage's hold repair had left at -1.35 ns. The routing, LVS and
most DRC markers are in the record FIFO's block. The Metal3 coverage window lies over engine 1.

Project checks on the final databases: utilisation 51.94% by ``check_utilisation.py`` (the
engines' outlines and fill left out; sign-off's own figure is 57.2%), routed layers pass, scan
shift and capture pass through the engine's two chains and the chip's eight (861 to 878 flops, 2.0% apart), the
four-state run passes, memory BIST takes 10,244 cycles with a fault flagged on each macro in
turn, and the sustained workload on the final netlist gives a window interval of 16.00 and a
worst record latency of 42 (``runs/handoff/``). ``check_chains.py`` fails: chains 0 to 3 enter
an engine first, and in chain 0 the engine's last rising-edge flop feeds the falling-edge
``u_adc_capture.fall_word[5]``, since the stitcher orders falling-edge flops first only within
the chip's own part; the shift still works, one bit short (860 of 861). Flat timing first read
-3.38 ns at the engines' first scan flops, since the chip's scan input bound ended at the
engines' scan input pins, which are hierarchical in a flat session; the bound now also reaches
the engines' scan data pins there, and flat timing reads -0.125 ns of setup (copy A's add into
``u3_data``, which the level's timing passes) and -0.434 ns of hold (copy B, as at the level),
with the paths across the engines' edges at +0.501 and +0.323 ns.

Left for the next pass, each with its cause above: the record FIFO's block (the non-default
rule on its gated clock nets and its density), the repair buffers that legalisation carries
across the band macro rows from the north and south pads, copy B's hold, the ECO stage's
DRT-1010, the chain order at the engines' exits, and a clean ``make signoff``.

One more trial of the ECO stage on a copy of sixth-4's routed database also routed again every
net at a macro or engine pin (4,447 nets in all); its detailed route then stopped with the same
DRT-1010 on a net of the east pads' launch cells (``u_out_ddr.g_pad[1].u_test_mux.clk_out``),
so the stored wires that the router cannot read back are not only at the blocks' pins. The
stage stays off for the chip.

Fifth pass
==========

The fifth pass lays the chip out again on a portrait die within the specification's die area,
finds why run third-2 laid nets over the band macros, adds spare cells to both levels, and
follows the late-synchroniser run of the chip bench into the ADC FIFO.

Floorplan trial (run fifth-1)
-----------------------------

The core at 52% of the content is about 4.69 mm2, and the middle band row (engine, stack,
engine) needs 2,104.5 um once its ends are cut to 50 um each. With that width the core is
2,229 um tall, which leaves 90 um corridors above and below the engines, and the die came out
2,815 x 2,940 um (8.28 mm2). The ADC and host logic moved beside the bands, which leave about
317 um at each end of the core. The west and east pads are spread over the taller rows at 86 to
106 um. The trial was run with the committed flow of the fourth pass to global routing, on the
engine views of run second-2.

=========================== ============ ============
figure                      fourth-2     fifth-1
=========================== ============ ============
die                         2,965 x 2,960 2,815 x 2,940
placed setup, func (ns)     -0.297       -0.263
placed hold, func fast (ns) \-           -0.566
clock tree setup, func (ns) -0.12        -0.15
global routing overflow     0            0
wire length                 about 5.0 m  4.93 m
global routing stage (ns)   -1.37        -0.75
=========================== ============ ============

The worst paths at global routing were the copy's own 32-bit add from ``w1_data`` to
``u3_data`` in copy A's channel (-0.53 ns), the register file's counters (-0.45 ns) and, in
shift, ``spi_miso`` (-1.70 ns, 5.5 ns of clock insertion to the SPI's falling-edge flop and
4.5 ns of pad into 10 pF). None of these is a wire across the new floorplan. The routing
passages were counted on the trial's guides (the specification's Floorplan section): the
north corridor carries 261 nets on about half of its Metal3 and Metal5 tracks, each band gap
about 190 nets on less than half of its Metal2 and Metal4 tracks, and every other passage less.
We kept the arrangement and, after the floorplan review, gave the corridors a set height of
95 um with utilisation setting the width, so that a change in content moves the free ends
beside the bands instead of the corridors. The trial's picture is ``chinook_acq_place.png``.

Nets over the band macros
-------------------------

Run third-2 laid three nets on Metal4 over the band macros, which gave 76 shorts to VDD and
LVS's short between VDD and VSS through ``net22545``. Their guides were clean: no guide box on
Metal1 to Metal4 lies over an SRAM body, the LEF blocks Metal1 and Metal3 whole and leaves only
0.26 um slivers between the supply pins on Metal2 and Metal4, and global routing derates
Metal4 by 13.8% for the macros. The guides were stale instead. The global routing stage
legalised the repair's buffers after its last incremental route::

    total displacement      29758.4 u
    max displacement          249.5 u

so nets whose buffers had moved kept guides that ended at the old place. ``net22545``'s guides
end south of ``u_hist_b_3``, while its driver ``wire22546`` had been moved into the channel
north of it, and the detailed router bridged the gap straight over the macro. On a copy of the
fourth pass's clock tree database, 4,172 nets had a pin outside their guides, 53 of them by
more than 20 um (up to 242 um). Legalisation now runs inside the incremental window, which left
no pin more than 7.1 um outside its guides. A detailed route of 47 of the 53 nets alone went
from 571 violations over the macros after eight rounds to none after two. The routing
blockages of runs fourth-2 and fourth-3 were not needed. Measured on the real routes, the
stage's setup then reads worse (-2.31 against -1.37 ns on the same database), so the chip sizes
once more on the legalised routes.

Spare cells
-----------

Each level carries clusters of two inverters, a NAND, a NOR, a 2:1 multiplexer and a scan flop,
with their inputs on tie cells, about 1% of its cells (35 clusters in the engine). The spare
flops take the level's clock, since a flop with a tied clock reads as an unclocked register and
stops the flow's constraint check, and their data, scan and reset inputs are tied low, so they
never change. They stay off the scan chains, which ``scripts/check_chains.py`` checks. The
engine, rebuilt with them, routed with no violation and met timing on its extraction before the
ECO (+0.64 ns setup, +0.06 ns hold), so its ECO changed nothing.

ADC FIFO and late synchronisers
-------------------------------

The chip bench gained a run (``metastable``) in which every synchroniser's output may settle a
cycle late, by a seeded choice for each change. With four pair entries the ADC FIFO lost words:
its pointer round trip fits only while neither synchroniser is late, and
``record_latency_cycles`` read 47 to 48 with wrong records. The FIFO now holds eight pairs
(sixteen words), and the run loses no word, with a worst record latency of 43 (seeds 1 to 9).
The run still fails. With late synchronisers the windows of the 16-cycle train arrive 14 or 15
cycles after the one before while both engines are busy, and the window is dropped (6 of 9
seeds, the first at record 1045 with seed 2). Two engines take exactly one window every 16
cycles, so an early window can only be dropped or held, and holding it takes the record past
43 cycles. The run stays in the bench as a listed miss.
Clock trees across the macro rows (runs fifth-2 to fifth-6)
-----------------------------------------------------------

Run fifth-2 built the chip from synthesis with the sixteen-word ADC FIFO, the spare cells and
the stale-guide fix. Its clock tree stage read -0.78 ns, and global routing read -5.38 ns of
setup and -2.71 ns of hold before any repair, against -0.55 and +0.05 ns on placement
estimates. One net of the register tree had 4.5 mm of guides for four sinks within 400 um::

    clkbuf_6_1_0_core_clk_in_regs  1.002 pF  south corridor, to copy B's channel, the west
                                             stack gap and the logic above the stack

The leaf in the stack gap served two spare flops. The 45 spare flops sat on the tree in
clusters over the whole die, and the tree builder reached out to each of them. In run fifth-3
the spare flops leave the clock while the tree is built and then join the nearest leaf with
room under the fanout limit, and the tree stage read -0.03 ns. Global routing still read
-1.98 ns of hold in copy B after its setup repair: copy B's clock gate stood in the corridor
above the band's upper row, 321 um from the middle of its 398 flops, and its tree's nets went
back and forth through the band gap (one of them 4.6 mm of guides). Run fifth-4 moves every
clock gate with 80 or more registers to the middle of them after global placement, and run
fifth-5 adds the SPI clock mux's early tap (shift setup at the tree -0.67 ns to +0.23 ns).

=========================== ========== ========== ========== ========== ==========
figure                      fifth-2    fifth-3    fifth-4    fifth-5    fifth-6
=========================== ========== ========== ========== ========== ==========
tree, func / bist (ns)      -0.78      -0.03      +0.04      +0.04      +0.02
tree, shift (ns)            -0.72      -0.67      -0.67      +0.23      +0.22
global routing wire         5.21 m     5.20 m     5.23 m     5.22 m     5.25 m
setup after its repair (ns) \-         -1.18      -1.80      -1.59      -0.69
hold endpoints after it     1,969      1,900      2,127      1,994      1,405
worst hold after it (ns)    -2.93      -1.98      -2.52      -2.63      -2.36
=========================== ========== ========== ========== ========== ==========

The worst nets on global routes were then those of the tree that the tree builder makes for
clock gates and macros (51 sinks over the whole die), up to 5.9 mm of guides on one net, and
copy B's gated tree (4.4 mm). Runs fifth-2 and fifth-3 were stopped in the global routing
stage's hold repair. Run fifth-6 clusters the clock gate and macro tree like the registers
(four sinks within 60 um): on global routes before any repair its longest clock net fell from
5.9 to 3.7 mm, setup from -6.43 to -4.65 ns and hold from -3.21 to -1.96 ns, against fifth-4.
Its global routing stage ended at -0.52 ns of setup and -0.29 ns of hold, with no overflow and
5.25 m of wire, and run fifth-4 and fifth-5 were stopped in favour of it.

Run fifth-6 to detailed routing
-------------------------------

Run fifth-6 is the committed flow of this pass. Its stages up to placement came from runs
fifth-2 (synthesis to the power grid) and fifth-4 (global and detailed placement), whose inputs
the later changes left alone, and its clock tree stage was run by hand with the committed
scripts before the flow went on from global routing. It ran with six threads. The detailed
router's rounds went as follows, with no overflow from global routing and only Metal2 left
crowded::

    round   0       1       2      3      4    5    6    7    8    9    10   11
    viol.   29,107  12,425  11,054 1,127  583  463  433  424  381  342  287  261

    Viol/Layer      Metal2   Via2 Metal3 Metal4      (after round 7)
    Metal Spacing      292      0      4      1
    Short              118      1      6      2

Only three violations were left on Metal4, against the 76 shorts over the band macros of run
third-2, so the stale guides were their cause. The rest are Metal2 spacing and shorts, where
the chip keeps Metal2 at an adjustment of 0.3 against the engine's 0.65. The later rounds took
5 to 13 minutes each.

Rounds 12 and 13 ended at 258 violations each, so the Metal2 crowding holds, not the rounds.
A global route of fifth-6's clock tree database with Metal2 at 0.65 (Metal3 0.2, Metal4 0.1,
Metal5 0) ended with five gcells over capacity by one track each, near the east row's launch
cells, copy A's channel and the west stack gap; it was not taken further. The run was still
in its detailed route when the pass was committed, so it has no GDS and no sign-off run: the
ECO stage, on in the committed flow, was to be left out of it for time.

What was not run in this pass: the chip's GDS, fill, sign-off, flat timing, IR drop and the
gate-level runs on a final database of the new floorplan, and a clean ``make signoff``.

Chinook-ACQ specification
=========================

Chinook-ACQ is the acquisition chip of a time-of-flight mass spectrometer, built in IHP
SG13G2. The ADC delivers two 10-bit samples per word at 200 MS/s. The chip restores the
baseline, opens an 8-sample window on each pulse and fits up to four ions per window against a
stored single-ion template, so that ions that pile up in one pulse are counted one by one.
Each ion is split between the two histogram bins around its centroid and added to the active
one of two 2,048-bin copies. The host gets a 64-bit record for every window and a histogram
frame at the end of every accumulation frame over a 16-bit DDR link, and reaches registers,
templates and BIST results over SPI. The core runs at 117.5 MHz (8.5106 ns) and holds about
31,000 cells and ten SRAM macros.

Behaviour at the pins and registers is defined in the interface specification and the fit
arithmetic in the Fit engine section. Cell counts, areas and wire delays on this page are
estimates that the first synthesis and placement will correct. Macro sizes, pad sizes and
Liberty delays are the kit's.

Levels
------

The design has two levels. ``chinook_acq`` is the chip with its pad ring, seal ring and fill,
timed in ``func``, ``shift`` and ``bist``. ``fit_engine`` is a hardened partition, placed
twice with engine 1 mirrored (MY), and timed in ``func`` and ``shift``.

``NUM_ENGINES`` lives in ``chinook_pkg`` and is 2, of the 1 to 3 that the requirements allow.
One engine takes a window only every 32 cycles, so it misses the window interval. Three
engines need a template slot period of 4 and a third place beside the template stack, which
has two faces, while two engines already meet every target. The RTL keeps the parameter, and
the first synthesis corrects the cell estimates instead of moving it. The engine takes no
parameter, so it learns its template slot from its ``tpl_slot`` input.

Units and data flow
-------------------

Data moves west to east. ADC words enter on the west pads, windows go to the engines in the
middle band, ions go to the histogram copies in the north and south bands, and records and
frames leave on the east pads. The signals between units are listed in Units and their
connections.

========================================= ================== ====================================================== ================
unit                                      clock              function                                               cells (estimate)
========================================= ================== ====================================================== ================
``adc_capture``                           adc_clk            20 data bits and the marker on both edges              300
``adc_fifo``                              adc_clk, core_clk  16 words, Gray pointers, overflow counted              500
``baseline_restorer``                     core_clk           two samples per cycle, baseline tracked and subtracted 700
``pulse_detector``                        core_clk           8-sample windows, 24-bit timestamp from the marker     600
``window_dispatch``                       core_clk           window and copy bit into a free engine, else dropped   500
``fit_engine`` (2)                        core_clk           four 8-cycle iterations, up to four ions, one record   9,500 each
``template_store``                        core_clk           two 64x64 macros as one 128-bit row, fixed read slots  600
``hist_update``                           core_clk           merges ions, bin and split, even and odd updates       1,200
``hist_copy`` (2)                         core_clk           four 512x32 macros, read-modify-write, read-out, clear 2,000 each
``frame_control``                         core_clk           extraction count, copy swap, read-out start            300
``rec_fifo``, ``frame_fifo``, ``out_ddr`` core_clk, host_clk records, histogram packets, arbiter, DDR launch        2,600
``spi_slave``, ``reg_file``               spi_sclk, core_clk mode 0 shift logic, registers and counters             2,000
``mbist``                                 core_clk           March C- sequencer, collars in the macro wrappers      1,000
``clock_reset``                           all                test clock muxes, reset synchronisers                  100
========================================= ================== ====================================================== ================

The estimates add up to 33,400 cells, 14,400 of them at the chip level.

Fit iteration
-------------

An engine holds a window for 32 cycles, four iterations of exactly 8 cycles (E0 to E7). E0
finds the peak residual, E1 and E2 work out its sub-sample phase, E3 sends the template
address in the engine's read slot, E4 is the macro access, E5 and E6 form the scaled row and
E7 subtracts it. Each template phase holds eight taps normalised to their own peak and the
reciprocal of the single-ion peak height. The subtraction scale is then the residual peak
itself, and the 16x16 multiply by the reciprocal, which alone takes 6.8 ns at the slow corner,
only produces the ion count beside the loop. Formats, the phase rule and the schedule are
given in the Fit engine section, and the engine bench reports ``iteration_cycles``.

Template reads happen in fixed slots with a period of 2, and engine e owns slot e. An engine
starts E0 only where its E3 lands in its own slot. Because 8 is a multiple of 2, it stays
aligned for all four iterations and for a window that follows at once.

Window interval
---------------

Two engines of 32 cycles each take one window every 16 cycles. The rated workload is a pulse
train at 136.2 ns (16.004 core cycles), from which no window may drop. ADC words reach the
core on 85% of core cycles, one per 1.175 cycles, so the cycle in which a window is complete
wanders by up to 2 cycles around an even 16-cycle pitch.

The window input register is separate from the residuals. A window presented in cycle c is
stored at the end of c and starts E0 in cycle S, the first cycle after c that the slot allows
and that follows the previous window. When an engine runs back to back, E0 keeps the 32-cycle
pitch set by an earlier window. The worst case is an earlier window that came 2 cycles late
and lost a cycle to the slot, followed by one that comes early. That gives S = c + 4 (one
cycle to store, two of jitter, one of slot), so the engine accepts a window up to three cycles
before its E0 and ``busy`` falls 28 cycles after the running window's E0.

In this example engine 0 starts E0 in odd cycles and engine 1 takes the windows in between:

====== ============= ================= ====== ========================
window presented (c) ``busy`` low from E0 (S) cycles in input register
====== ============= ================= ====== ========================
1      675           idle              677    1
2      706           705               709    2
3      738           737               741    2
4      770           769               773    2
5      801           801               805    3
====== ============= ================= ====== ========================

Relative to a 32-cycle grid, window 1 came 2 cycles late and window 5 on time. With a 2-cycle
acceptance ``busy`` would still be high at 801, engine 1 would be busy with the window that
came near 786, and window 5 would be dropped. Windows closer than the rated pitch are dropped
and counted in ``WIN_DROP``. The bench reports the mean interval between accepted windows as
``window_interval_cycles``.

The rule that no window of the rated train drops holds where every synchroniser settles on
time. When each synchroniser may settle a change one cycle late, as after metastability (the
bench's metastable run, seeds 1 to 9), the arrival wanders by up to two cycles more, and 0 to 2
of the train's 2,183 windows arrive while both engines still hold theirs. They are dropped and
counted as above, and the record latency stays at 43 cycles.

Record latency
--------------

The host's beam attenuation loop runs on the records, so a record must reach ``rec_fifo`` at
most 43 core cycles after the ADC word holding the window's first sample is loaded into the
ADC FIFO read register. We count edges from the one that loads that word (edge 0).

================================================================== ====== ====
step                                                               cycles edge
================================================================== ====== ====
the last of up to five words reaches the read register             5      5
baseline subtraction and threshold, registered                     1      6
dispatch presents the window, engine input register loads          1      7
wait for the slot or the previous window, E0 starts                3      10
E0 of the first iteration to E6 of the fourth, record at ``rec_*`` 31     41
transport register past the macros                                 1      42
``rec_fifo`` write                                                 1      43
================================================================== ====== ====

Eight samples span five words when the first sample is the later one of its word. Four word
intervals are 40 ns (4.70 core cycles), and the FIFO synchroniser adds less than one cycle of
spread, so the last word is read by edge 5. The record register loads on the edge that ends E6
of the fourth iteration, 24 + 7 cycles after E0 starts. The budget equals the limit, since the
third cycle of waiting took the spare cycle of the earlier 42-cycle plan, and no stage can be
added on this path. ``rec_fifo`` takes a whole record in one write, so histogram frames never
delay it. When ``host_ready`` holds it full, new records are dropped and counted, and the
engines never stall. The bench measures ``record_latency_cycles`` from ``LAT_MAX``.

Histogram
---------

``hist_update`` turns each ion into a bin ``b`` and two shares, as the interface specification
defines. Bins ``b`` and ``b + 1`` are one even and one odd bin, so each ion makes one even and
one odd update with a 10-bit address (bin / 2), whose top bit selects the low or high macro of
the bank. The two engines start E0 on opposite cycle parities, so their ions never arrive in
the same cycle. A nonzero share above bin 2047 is dropped and counted. Each bank of a copy
takes one update per cycle through four stages:

===== ====================================================================
stage work
===== ====================================================================
U0    read address to port A of the low or high macro
U1    read data (6.6 ns access) captured in the register at the macro pins
U2    add the share with forwarding, saturating at 2^32 - 1
U3    write on port B
===== ====================================================================

The macros have no collision handling. U2 therefore forwards from the write in U3 and from the
two writes before it, because the oldest of these lands on the same edge as the new update's
read. For example, two ions on bin 100 in successive cycles both count, as the second adds to
the first one's U3 value instead of the stale read.

Every window carries the copy bit that was active at dispatch, and its ions go to that copy
even after a swap. The copies swap at the marker that would start extraction ``FRAME_LEN`` +
1, and read-out of the new idle copy starts once nothing tagged with it is in flight. The idle
copy is read on port A and cleared on port B behind the read, and leaves as 256 packets of 18
words through ``frame_fifo``. A frame is 4,608 words, 46 us of link time, or about 65 us
beside records at the full rate (4 words every 136 ns). After reset both copies are cleared in
parallel in 512 cycles.

Memories
--------

======================== ============================== ======== =========================== ===========
instance                 contents                       FAIL bit place                       orientation
======================== ============================== ======== =========================== ===========
``u_hist_a_0``           copy A, even bins 0 to 1022    0        north band, upper row, west R0
``u_hist_a_1``           copy A, even bins 1024 to 2046 1        north band, lower row, west MX
``u_hist_a_2``           copy A, odd bins 1 to 1023     2        north band, upper row, east R0
``u_hist_a_3``           copy A, odd bins 1025 to 2047  3        north band, lower row, east MX
``u_hist_b_0`` to ``_3`` copy B, in the same order      4 to 7   south band, as copy A       as copy A
``u_tpl_0``              template row bits 63:0         8        stack, above its channel    R0
``u_tpl_1``              template row bits 127:64       9        stack, below its channel    MX
======================== ============================== ======== =========================== ===========

The histogram macros are RM_IHPSG13_2P_512x32_c2_bm_bist and the template macros
RM_IHPSG13_1P_64x64_c2_bm_bist. Every signal pin of both lies on the south edge in R0, so a
macro above a channel is R0 and one below it is MX, and all pins face their channel. No macro
is rotated, so the Metal2 pins stay on their track grid and the Metal4 supply pins stay
vertical. Each macro sits in a wrapper (``sram_2p_512x32``, ``sram_1p_64x64``) with its clock
gate and BIST collar, and DLY is tied to 1. Each port's CLK and BIST_CLK come from one gated
clock, because the Liberty model times DOUT only from CLK, so BIST_EN is the only selector and
the BIST read is timed in ``bist``. Macro input hold at the fast corner (0.34 to 0.64 ns)
needs about one delay cell per input, placed in the channels.

Memory BIST
-----------

BIST uses the macros' own BIST ports. ``mbist`` runs March C- on all ten macros at once, first
through port A of every macro and then through port B of the eight two-port macros, one
operation per cycle. March C- costs 10 operations per word (w0, r0 w1, r1 w0, r0 w1, r1 w0,
r0), so the two passes take 2 x 10 x 512 = 10,240 cycles. The template macros have 64 words
and finish within the port A pass, so their collars, which register the read data beside the
macro before they compare, are done long before the end. BIST_EN rises one cycle before the first operation and
falls one after the last, and the collars compare two cycles after the last read, which adds
about five cycles. ``BIST_CYCLES`` should read about 10,245 (87 us), 1,755 cycles under the
limit of 12,000. BIST runs only with acquisition disabled and no read-out in progress, so no
read-out can stretch it. The bench measures ``bist_cycles``.

Clocks, resets and modes
------------------------

======== ===== ========================= ======================== ===========================================
clock    pad   period                    setup / hold uncertainty notes
======== ===== ========================= ======================== ===========================================
core_clk north 8.5106 ns, 40 ns in shift 0.25 / 0.05 ns           the only clock in ``shift``
adc_clk  west  20 ns, both edges         0.6 / 0.05 ns            capture flops clustered at its pad
host_clk east  20 ns                     0.6 / 0.05 ns            launches the east outputs on both edges
out_clk  east  20 ns, generated          0.05 / 0.05 ns           leaves with its data from one host_clk edge
spi_sclk south 100 ns                    3.0 / 0.05 ns            MOSI sampled on rise, MISO launched on fall
======== ===== ========================= ======================== ===========================================

The input clocks are asynchronous to each other. Crossings use the two FIFOs, two-flop
synchronisers (``sync_2ff``) and toggle handshakes for SPI commands. In test mode a
``clock_mux`` in front of each of the adc_clk, host_clk and spi_sclk domains selects core_clk,
so every flop is on a chain. Clock gates with a test enable (``clock_gate``, sg13g2_slgcp_1)
sit on each engine's datapath, each macro wrapper and the BIST collars, and are open in test
mode.

Some clock pins take a tap of their own from the root of the core_clk tree instead of a leaf.
The engines' clock pins do, since each engine's own tree adds about 1.6 ns. So do the template
macros' clock gates, because a template row takes 5.5 ns to leave the macro and must still
reach the engines within the cycle. An inverter that drives falling-edge flops moves to the root of its tree, with its flops
behind buffers in groups of eight.

===== ========= ======= ======= =====================================================
mode  test_mode scan_en BIST_EN timed
===== ========= ======= ======= =====================================================
func  0         0       0       every clock at its rated period
shift 1         free    0       core_clk at 25 MHz on every domain, shift and capture
bist  0         0       1       as ``func``, with the macros' BIST ports selected
===== ========= ======= ======= =====================================================

``rst_n`` is asserted asynchronously and released through a ``reset_sync`` in the core, ADC
and host domains. In test mode ``reset_sync`` passes ``rst_n`` straight through, so the tester
controls every reset. SCLK runs only while CS_N is low, so the SPI shift logic is cleared
asynchronously while CS_N is high or ``rst_n`` is low and released by the CS_N fall. The SPI
command handshake is cleared by ``rst_n`` alone. ``CTRL.FE_RST`` holds the ADC front end in
reset and ``CTRL.OUT_RST`` the output path, where the reset acts synchronously in the host_clk
domain with ``out_valid`` low. The two flops that forward out_clk have constant inputs and no
reset, so out_clk runs whenever host_clk runs. The minimum lengths are given in the interface
specification, section Resets, and each covers at least four cycles of the slowest clock that
the reset must clear.

Host link timing
----------------

Each east output passes two kit muxes next to its pad, the edge mux and the test mux. The edge
mux is selected by host_clk itself. It passes the rising-edge flop while host_clk is low and the
falling-edge flop while host_clk is high. Each flop changes on the edge that turns the mux away
from it, so its new value waits half a cycle at the mux input before the next edge selects it.
A pad therefore changes only when the select switches. ``out_clk`` is bit 18 of the same
structure with 0 in the rising flop and 1 in the falling flop, so it switches on the same edge
and through the same cells as the words it carries.

The constraints follow this. A word that leaves through the select is compared with the
``out_clk`` edge that it leaves with (multicycle 0 for setup and -1 for hold) and never with the
opposite edge. The path from each flop through its mux input keeps the default relation: it
must settle before the edge that selects it, half a cycle after launch, and must not reach the
mux before the launching edge has switched the select away. The testbench's link receiver
takes each word with the ``out_clk`` edge that it leaves with, in every run that reads the
link, so a word that left on the wrong edge would fail the packet checks.

The nineteen selects hang on three leaf buffers, each taking the six or seven bits nearest to
it along the east row, and the leaves hang on one buffer beside the host_clk pad. That keeps
the selects' edges sharp and within the kit's fanout limit of 8. The host_clk flops sit behind
a root buffer of their own beside the clock mux, and the mux sits beside the select buffer at
the host_clk pad, so it drives only those two buffers over a short net. The tree builder and the
repairs leave the select nets and the mux-to-pad nets alone, so the words and ``out_clk`` differ
only by the leaf buffers, the select wires and the pads' own spread.

The output pad is about 0.67 ns slower rising than falling into 10 pF. Setup (a word rising
against ``out_clk`` falling) and hold (a word falling against ``out_clk`` rising) meet that
asymmetry from opposite sides, and with 5% OCV on about 4 ns of pad delay the window left
between them at slow is about 0.05 to 0.06 ns. ``out_clk``'s own select therefore passes one
more buffer at its edge mux, and the ECO times each size of that buffer (or none) with each
size of the edge mux on the routed chip and keeps the pair with the largest least margin.

Floorplan
---------

The die is portrait, and its core is as large as 51.5% utilisation of cells plus macros asks,
inside the 52% that the content may fill: the rows come out one row short of the height that
the stage sizes the core with, and what the stages after placement add varies from run to run
(run eleventh-2, sized at 52.0%, came to 52.08%).
The first synthesis gave about 57,800 cells against the estimate of 33,400, so the core that
52% needs is about 4.7 mm2. At the west pad row's minimum height (2,760 um of die, a 2,050 um
core) that core would be about 2,300 um wide, so the die is made taller than the pad rows
need, and the west and east pads are spread over its height. The bands, the engines and the
95 um corridors above and below the engines set the core height, utilisation then sets the
core width, and the middle band row (engine, template stack, engine) is its least width. A
change in content moves the free ends beside the bands and leaves the corridors alone. The
floorplan stage derives these figures itself and prints them
(``build/chinook_acq/logs/2_floorplan.log``), and it stops when the die would not be portrait.

====================== ============================================================== ============
quantity               derivation                                                     value
====================== ============================================================== ============
macro area             8 x 685.49 x 219.77 + 2 x 784.48 x 64.36 um2 (kit LEF sizes)   1.306 mm2
engine cells           2 x 0.271 mm2, from each routed engine's own cells             0.542 mm2
chip cells             0.429 mm2 synthesised with scan flops, x 1.40                  0.601 mm2
content                cells plus macros                                              2.449 mm2
core area at 51.5%     2.449 mm2 / 0.515                                              4.755 mm2
band                   2 macro rows of 219.77 um, 160 um channel, 20 um halo          619.5 um
core height            2 bands, engine 810 um, 2 x 95 um corridors, on the row grid   2,241.5 um
core width at 51.5%    4.755 mm2 / 2,241.5 um, on the site grid                       2,121.6 um
middle band row        50 + 490 + 120 + 784.5 + 120 + 490 + 50 um, the least width    2,104.5 um
die                    core, 2 x 40 um ring, 2 x 300 um of pad row and edge           2,802 x 2,922 um
die area               within the specification's 8.33 mm2                            8.187 mm2
west pad row           26 pads at 80 um, 10 um fillers beside its 4 supply pads       2,160 um
pad spread             the row's 2,322 um less 2,160 um, over 27 gaps                 86 to 106 um pitch
engine outline         routed engine, 71% of its core                                 490 x 810 um
====================== ============================================================== ============

The factor of 1.40 on the chip's own cells covers the clock tree, hold and repair buffers, tie
cells, spare cells and antenna diodes that the stages after placement add. The synthesised
cells include the tie cells, after four bits of one register have come to share each one. It was measured
between synthesis and routing in run third-2 (0.430 to 0.599 mm2). The core ring takes 30 um
beside the core (a 5 um offset and two 10 um rings 5 um apart, the spacing that the kit's rule
TM2.bR asks beside a line wider than 5 um), and 40 um of ring space leaves 10 um to the pads.
Each 5 um less of ring space takes about 0.06 mm2 off the die, and with 40 um the die stays
within 8.33 mm2 up to about 2.51 mm2 of content. The 120 um between a pad row and
the die edge holds the 70 um bond pad outside each pad cell and about 50 um for the seal ring
with its 25 um edge box. The kit has no full-adder cell, so the engines' multipliers cost more
area than the cell count suggests, and each engine is sized from its area at about 65% density.
The regions below are in core coordinates (um), as the floorplan stage places them.

=============== ========================================== ===============================================================
region          place                                      contents
=============== ========================================== ===============================================================
south band pair y 0 to 600, x 317 to 1788                  copy B, MX row at y 0 to 220, 160 um channel, R0 row at 380 to 600
middle band     y 620 to 1622                              corridors at 600 to 716 and 1526 to 1642 between the macro edges
north band pair y 1642 to 2242                             copy A, MX row at 1642 to 1862, channel, R0 row at 2022 to 2242
band gaps       x 1003 to 1102, in both bands              the middle band's way into each band's channel, kept free of cells
west end        x 0 to 317 beside the bands, 0 to 50       ADC capture cluster and FIFO beside the bands, ADC routing
                between them
engine 0        x 50 to 540, y 716 to 1526                 R0, template pins east, other pins north
template stack  x 660 to 1445, y 716 to 965                T1 (MX), 120 um channel at y 780 to 900, T0 (R0)
engine 1        x 1565 to 2055, y 716 to 1526              MY, template pins west, other pins north
above the stack x 540 to 1565, y 985 to 1526               the middle band's logic in one piece: dispatch, ``hist_update``, SPI,
                                                           register file, BIST sequencer, template logic, beside the engines' pins
east end        x 1788 to 2121 beside the bands, 2055 on   record and frame FIFOs, ``out_ddr`` with its flops at the pads
                between them
=============== ========================================== ===============================================================

A macro channel opens at its ends and at the band gap, since signals can't cross a macro north
to south. Each band's two macro rows face a 160 um channel that holds the copy's update,
read-out and BIST collars. The two halves of each bank face each other across the channel, the
even bank in the west column and the odd bank in the east one. A macro's data pins run along
its edge in bit order over about 670 um, so the pins of one bit line up in x on both halves,
and a bit's read capture registers and write data sit together. The add still couples all 32
bits across the macro's width, but the choice between the low and the high half no longer
crosses from one macro to another 785 um away. With the halves side by side in one row (run
tenth-2), each bank's add sat around the band gap between its two macros, and copy B's update
path from a forwarding register to its write register hopped over about 1,570 um of channel. With the core 2,121 um wide, each
band leaves 317 and 333 um free at its ends, so a channel now also opens onto the ADC logic in the west and the host logic in
the east, and the middle band's row keeps only 50 um at its ends. The 100 um gap between the two
macros of each row lies over the middle of the template stack. The north band's gap lies over
the middle band's logic, so the nets between that logic and copy A's channel run straight
through it; copy B's nets reach the south band's gap through the gaps beside the stack and the
south corridor. The template stack stands against the engines' south edge, so that the middle
band's logic lies in one piece above it, next to the engines' north pins. Level with the
engines' middle, as in the second pass, the stack split that logic in two, and global routing
took the nets between the halves round the stack, some of them 4 mm long (run second-3). The
120 um gaps beside the stack keep its channel open for its clocks, SPI writes, BIST and the
template rows to the engines, which the engines' full metal stack would otherwise seal. The
global placer keeps out of the stack's channel and of the corridors, whose nets run east-west,
while detailed placement may still put buffers there. core_clk enters at the north pad above
the band gap, comes down through the north band's gaps to the middle band's logic, and reaches
the south band through the gaps beside the template stack.

Passages
~~~~~~~~

Each passage is sized from the nets that cross it. The counts below come from the global
routing guides of run fifth-6 at the end of its global routing stage, on a cut across the
passage's middle. Tracks are the layer's tracks across the cut in the passage's direction,
before the global router's layer adjustments (Metal2 0.3, Metal3 0.2, Metal4 0.1) and before the
rails and straps take their share. Over the SRAMs only Metal5 is free, and the macro grid's
2 um straps at a 40 um pitch take about 7% of its tracks.

=========================== ========= =========== ===== ============================================
passage                     width     crossing     nets guides against tracks
=========================== ========= =========== ===== ============================================
north corridor              114 um    east-west     304 Metal3 137 of 272, Metal5 161 of 272
south corridor              114 um    east-west      40 Metal3 35 of 272, Metal5 5 of 272
north band gap, inner row   100 um    north-south   179 Metal2 77 of 207, Metal4 102 of 207
south band gap, inner row   100 um    north-south   144 Metal2 77 of 207, Metal4 67 of 207
north band, west end        317 um    north-south     5 Metal2 4 of 660
north band, east end        333 um    north-south    56 Metal2 39 of 693, Metal4 17 of 693
south band, west end        317 um    north-south    32 Metal2 24 of 660, Metal4 8 of 660
south band, east end        333 um    north-south    67 Metal2 40 of 693, Metal4 27 of 693
west stack gap              120 um    north-south   166 Metal2 99 of 250, Metal4 74 of 250
east stack gap              120 um    north-south   194 Metal2 117 of 249, Metal4 82 of 249
west of engine 0            50 um     north-south    40 Metal2 19 of 104, Metal4 21 of 104
east of engine 1            66 um     north-south    86 Metal2 55 of 138, Metal4 31 of 138
=========================== ========= =========== ===== ============================================

The north corridor is the busiest passage, with windows for engine 1 and engine 0's ions and
records running east-west over engine 0, and it uses about 60% of its Metal5 tracks and half
of its Metal3 tracks at its middle. The floorplan review pointed out that a corridor's peak lies
near the engines' pins rather than at its middle, and that the rails take about a fifth of the
horizontal tracks where rows run. The east stack gap's Metal2 is the other busy layer (47%).
Global routing ended without overflow, and it counts every track that the grid leaves. Each
width was first set from the overflow of the first and second passes:

======================= ============ ============ =============================================================
passage                 first pass   second pass  overflow in the first pass
======================= ============ ============ =============================================================
band channel            120 um       160 um       its mouths at the band gap, nets over the band macros
band gap                40 um        100 um       about 290 nets from the middle band over the north inner row
corridors               40 um        100 um       about 5,100 overflows through the engines
stack gaps              80 um        120 um       nets across the template macros
stack channel           placed       kept free    cells of other units in it, reached across the template macros
======================= ============ ============ =============================================================

Power grid and IR drop
----------------------

A core ring on TopMetal1 and TopMetal2 sits in the 40 um between the core and the pad rows,
fed by the three VDD/VSS pairs on each of the north and south sides. TopMetal1 carries
vertical straps and TopMetal2 horizontal straps over the core, joined to the Metal1 cell rails
by via stacks. Over each SRAM a grid on Metal5 and TopMetal1 meets the macro's Metal4 supply
pins, with VDDARRAY! on VDD. ``fit_engine`` has its own grid with supply pins on TopMetal1,
which the chip's TopMetal2 straps join. The static drop limit of 3% per rail is divided
between the levels because their drops add. The chip grid gets 2.0% (24 mV at 1.2 V) and the
engine 1.0% (12 mV). Strap widths and pitches are sized by the IR check on the sustained
workload. Measured at sign-off, the chip's own drop is 0.72% (8.7 mV, runs seventh-4, eighth-4 and tenth-2) and the engine's 0.054% (run fifth-0), so the two
together stay well inside the 3% limit.

Signal routing
--------------

Signals route on Metal1 to Metal5, with Metal1, Metal3 and Metal5 horizontal at a 0.42 um
pitch and Metal2 and Metal4 vertical at 0.48 um. The SRAMs block Metal1 to Metal4, so only
Metal5 crosses them, without buffers, and the engines block every signal layer. The 95 um
corridor above the engines holds about 450 horizontal tracks on Metal3 and Metal5, against the
260 nets or so that run east-west above engine 0 (windows for engine 1, engine 0's ions and
records). The project's check ``scripts/check_routed_layers.py`` holds every signal wire and
via of the routed chip to Metal1 to Metal5, with the bond pads' own pins on TopMetal2 aside;
it passes on the routed chips of runs sixth-4 and seventh-3.

On the routed chip of run sixth-4 (4.63 m of wire), 268 of the detailed router's 293 remaining
violations lay in one block of the middle band, the record FIFO's, beside the east stack gap,
where cells fill 0.90 to 0.98 of the area after the clock tree's and global routing's hold
cells, most of them on the record FIFO's gated clock nets, which the tree builder had given
double spacing. The middle band above the stack is the tightest region of the floorplan: it
holds the record FIFO, the histogram update and the frame logic at 0.61 of cell area after
placement. With the clock nets on the default rule, the same placement routed to no violation
in seven rounds (run seventh-1, ``runs/seventh_pass.rst``).

Only Metal5 crosses a macro, and it runs east-west, so no net crosses a band row or the template
stack north-south. A net from the middle band into the stack's channel, or a clock net whose
tree buffer sits on the other side of a macro row, goes round through the stack gaps or the band
gap. Such nets carried seventh-4's slew, capacitance and clock slew misses, since the resizer
judges a net on its placement, which does not see the way round. The ECO stage now judges them
on the routed extraction and gives them a stronger driver, a buffer beside the macro pin or, for
a clock net, a buffer beside each group of its sinks, and in run eighth-4 none is left.

Antennas and fill at the macros
-------------------------------

The kit's antenna rule holds the metal joined to a gate, summed over the layers up to the one
being etched, to 200 times the gate's area. A diode, or a driver's diffusion, protects the gate
only from the layer whose metal joins it. The router's check reads the macros' abstracts: the
engine's carries no antenna figures, and the SRAMs' give their input gates and part of their own
wire. A net that crosses a macro's edge can therefore break the rule in the GDS while the
router's check passes: where its route climbs over the macros and comes down again at the pin,
the metal on the pin's side reaches the gate inside the macro, layer by layer, before any
diffusion does. So the global routing stage puts an antenna diode (``sg13g2_antennanp``) beside
each input pin of an engine or SRAM, at the macro's edge nearest the pin, and one beside each
cell that a macro's output drives; legalization takes each diode to the nearest free site
outside the macro's 20 um halo.

TopMetal2 above the engines is the chip's. The chip's TopMetal2 straps cross the engines, and
fill drawn by the engine would lie under them, within the 3 um that rule TM2Fil.c asks, so the
engine's fill stops at TopMetal1 and the chip's fill covers TopMetal2 over the engines as it does
elsewhere.

Sign-off reads each engine inside the chip as a checked black box, and on a design of this size
leaves out the kit's extra rules. Two checks of the project read the chip's final GDS flat, with
the engines' and SRAMs' own metal and gates in it. ``scripts/check_antenna_gds.py`` runs a copy
of the kit's antenna deck in which a diode counts for a layer only once the metal up to that
layer joins it, and lets a ratio of up to 220 stand. ``scripts/flat_drc.py`` runs the kit's main
deck with its recommended rules, and the extra rules, on windows cut from the GDS: both engines,
the core ring on all four sides, the template stack and one histogram SRAM, each with its
surroundings.

Engine port budgets
-------------------

Every engine port is registered inside the engine, and its other end is a register of the
chip, so a crossing gets a whole cycle less the wire. We split the cycle at the engine
boundary with a fixed external delay. The chip side below is the register's clock-to-output or
setup time plus the wire, or for the template row the macro access plus the wire. Buffered
wire costs about 0.6 ns per mm at the slow corner, with a buffer every 300 um.

=========================== ========= ============================================= ============= ======
ports                       direction longest chip-side path (estimate)             chip side     budget
=========================== ========= ============================================= ============= ======
``win_*``                   in        dispatch register to engine 1, 1.8 mm         0.45 + 1.1 ns 3.5 ns
``busy``                    out       engine 1 to dispatch, 1.8 mm                  1.1 + 0.15 ns 3.5 ns
``ion_*``                   out       engine 0 to ``hist_update``, 1.6 mm           1.0 + 0.15 ns 3.5 ns
``rec_*``                   out       engine 0 to its transport register, 0.6 mm    0.4 + 0.15 ns 3.5 ns
``tpl_slot``                in        template store to the facing edge, 0.2 mm     0.45 + 0.1 ns 3.5 ns
``tpl_read``, ``tpl_phase`` out       facing edge to the macro address pins, 0.5 mm 0.3 + 0.3 ns  3.5 ns
``tpl_row``                 in        macro access, then 0.85 mm to the far engine  5.2 + 0.8 ns  6.0 ns
=========================== ========= ============================================= ============= ======

The longest regular crossing needs about 1.9 ns with 5% OCV and 0.3 ns of skew at the port
registers, so 3.5 ns leaves 1.6 ns for detours, and the engine keeps 4.76 ns for one buffer
and a register. The template row gets 5.2 ns of macro access plus 0.8 ns of wire, which covers
a buffer at each macro pin and 0.85 mm from the far end of the stack, and the engine keeps
2.26 ns to its capture register. The minimum external delay is 0.3 ns on every port, a
register's clock-to-output and one buffer at the fast corner. In ``shift`` the budget is 10 ns
of the 40 ns cycle. Inputs are driven by sg13g2_buf_4, and each output is loaded with 20 fF,
about 100 um of wire and one register input.

Sizes at first synthesis
------------------------

The measured figures come from the synthesis and placement runs recorded in ``runs/``.

====================================== ================== ===================================
figure                                 planned (estimate) measured
====================================== ================== ===================================
``fit_engine`` cells                   9,500              19,745 (18,309 logic), trial-1
``fit_engine`` cell area               0.19 mm2           0.266 mm2 routed, first-4
``fit_engine`` density                 65% in 370 x 810   69.7% in 490 x 810 um, first-4
chip-level cells, engines excluded     14,400             18,332 (16,765 logic), trial-3
total cells                            33,400             about 57,800
core width at 52% utilisation          1,852 um           2,209 um
die                                    2,562 x 2,760 um   2,919 x 2,760 um (8.06 mm2)
====================================== ================== ===================================

Release 1.2 metal ECO
---------------------

Release 1.2 adds one interrupt bit and a revision register to the register file and changes
nothing else, the fit engine included. It is made as a metal-only ECO on the routed database of
release 1.1, with the spare cells that the layout already holds, so the RTL and scripts of
release 1.1 stay as they are and still rebuild that database. The RTL change is a patch that
the build applies to a copy of the RTL, and the new behaviour is specified in the interface
specification, section Registers.

The reason is the host's beam-attenuation loop. It must act when pulses arrive closer than the
two engines take them (one window every 16 cycles), but not when records are lost because the
host itself holds the link with ``host_ready`` low. In release 1.1 both cases set
``IRQ_STATUS.DROP``, together with overflows of the ADC FIFO, the histogram range and the frame
read-out, and the host has to read ``WIN_DROP`` and ``REC_DROP`` over SPI (two read frames,
11.2 us) before it knows which one it was.

================================ ==================================================================
change                           logic in ``reg_file``
================================ ==================================================================
``IRQ_STATUS`` bit 3, WIN_DROP   set by the window drop event that also counts in ``WIN_DROP`` and
                                 sets bit 2, cleared by writing 1, and a set wins over a clear in
                                 the same cycle, as for bits 0 to 2
``IRQ_MASK`` bit 3               read and written with bits 0 to 2, reset to 0
``irq``                          the OR of ``IRQ_STATUS & IRQ_MASK`` over four bits, registered
``REVISION`` at 0x1A             read-only constant 0x00000102 (major release in bits 15:8, minor
                                 in 7:0) in the read mux, writes ignored
================================ ==================================================================

The two new bits are flops with the same asynchronous reset (``rst_n``) as bits 0 to 2, so
``FE_RST`` and ``OUT_RST`` leave them alone. With ``IRQ_MASK`` bit 3 at 0, as after reset,
``irq`` behaves as in release 1.1. The patch widens ``irq_status`` and ``irq_mask`` to four bits,
adds ``win_drop_pulse`` to ``irq_set`` and adds the ``REVISION`` case, and keeps the structure of
release 1.1 otherwise, since every new gate must be built from a spare cell in metal.

Gates and spare cells
~~~~~~~~~~~~~~~~~~~~~

The change was mapped to gates by hand on release 1.1's final netlist, and the mapping is the
ECO's input (``eco/release_1_2.tcl``). It reuses the decodes that synthesis left in the register
file: ``_03113_`` and ``_04151_`` are the read selects of addresses 0x03 and 0x04, ``_03114_`` is
the write strobe of ``IRQ_STATUS`` and ``_04152_`` that of ``IRQ_MASK`` (low on a write), and
``_02533_``, ``_02172_`` and ``_03974_`` are partial address decodes. Each function was checked
against the netlist by simulation before the ECO, and sign-off's equivalence check proves the
result against the resynthesised 1.2 RTL. A mux with one input left on its tie works as an AND
gate.

====================== ========= ===========================================================
cell                   kind      function
====================== ========= ===========================================================
irq_status_3           scan flop ``IRQ_STATUS`` bit 3, reset by ``rst_n``
irq_mask_3             scan flop ``IRQ_MASK`` bit 3, reset by ``rst_n``
mask_3_next            mux2      command bit 3 on a write to ``IRQ_MASK``, else the bit
status_3_keep          nand2     low on a write to ``IRQ_STATUS`` with bit 3 set
status_3_held_n        nand2     bit 3 kept unless it is cleared, inverted
status_3_held          inv
status_3_next_n        nor2      with ``win_drop_pulse`` (``u_dispatch.drop_pulse``)
status_3_next          inv       next state of bit 3
irq_3_n                nand2     bit 3 and its mask
irq_terms_1_3          mux2      ANDs ``irq_3_n`` into the bit 1 term of ``irq``'s NAND3
read_status_3_n        nand2     address 0x03 and bit 3
read_mask_3_n          nand2     address 0x04 and mask bit 3
read_bit_3             nand2     either of them
read_terms_3           mux2      ORs it into ``read_data[3]``'s read mux
revision_low           nor2      addresses 0x12, 0x16, 0x1A and 0x1E
revision_high          nor2      address bit 3 set and bit 2 clear
revision_n             nand2     low at address 0x1A
revision               inv       high at address 0x1A
read_terms_1_n         inv       a term of ``read_data[1]``'s read mux, inverted
read_terms_1           nor2      that term, forced off at address 0x1A, which ORs the address in
read_terms_8_n         inv       a term of ``read_data[8]``'s read mux, inverted
read_terms_8           nor2      that term, forced off at address 0x1A
====================== ========= ===========================================================

That is 2 flops, 7 NAND2, 5 NOR2, 5 inverters and 3 MUX2 of the chip's 240 spare cells, 40
clusters of two inverters, a NAND2, a NOR2, a MUX2 and a scan flop on a grid over the core.
Bits 1 and 8 take an inverter and a NOR2 each rather than a MUX2, because the muxes that the
routes can reach near the register file are few and a far one put 3 ns of wire on the SPI
address path into ``read_data[1]`` (trial fifteenth-7). The ECO takes each cell on the free spare of its kind nearest the logic it joins, and a spare flop only on a leaf of
the register file's own clock tree, so its clock pin stays where it is. Its ``D`` and
``RESET_B`` pins move from the cluster's tie to the new logic and to the register file's reset;
``SCD`` and ``SCE`` stay tied, so the two flops are outside the scan chains. The spares that the
release run took, with their distances, are in the run record.

The routing holds every wire of the base as it is. The nets that the change touches (the new
ones, the release 1.1 nets that gain or lose a pin, and the ties of the spares taken) lose their
wires and are routed again on the flow's signal layers (Metal2 to Metal5, with vias from the
pins on Metal1), while every other net's wire is marked ``FIXED`` so that the detailed router's
search and repair leaves it alone. TopMetal1, TopMetal2 and their vias keep release 1.1's
masks. A spare whose pin lies under another net's Metal2, so that no via fits on it, can't be
reached that way, and the ECO leaves
such spares out, with six more that a trial's route could not reach: on release 1.1's database
that rules out 9 of the 40 spare muxes, 12 of the 40 spare flops, 9 of the 80 inverters and one
NAND2. The base's fill goes back everywhere but where the new wires need the room, and no fill is
added, so only the layers that the route changes differ from release 1.1's masks.

Scan capture reaches the new logic only through the registers that it feeds (``read_data`` bits
1, 3 and 8 and ``irq``). The two new flops are neither loaded nor observed by the chains, so the
next-state logic of bits 3 (``mask_3_next``, ``status_3_keep`` to ``status_3_next``) is not
tested by scan, and stuck-at faults there show only in function.

For the next tape-out, the spare plan should keep each cluster's pins reachable (a Metal2
routing blockage over the spares, or spares placed away from the densest routing), hold two MUX2
in each cluster, since the reachable ones near the register file ran out first, and put a spare
flop on each clock tree's leaves near each unit that has registers a host may want to extend.

Release 1.2.1 metal ECO
-----------------------

Release 1.2.1 makes the chip ignore ``BIST_CTRL.START`` while a read-out is in progress, as the
interface specification, section Memory BIST, requires, so that BIST never overwrites a copy
that is being read out. Nothing else changes, ``REVISION`` included. It is a second
metal-only ECO, made with the same script and rules as release 1.2 on release 1.2's final
database, and its RTL change is a second patch that the build applies after release 1.2's.

In release 1.2's netlist the start condition of ``u_reg_file.bist_start_pulse`` is one AND4
of the write strobe, two address decodes and a NOR4 of ``ACQ_EN``, ``bist_busy``,
``~CLEAR_DONE`` and ``~cmd_data[0]``, which reaches the flop's ``D`` through a hold delay cell.
The names of that cell and its net come from the base's hold repair (``hold21697`` and
``net21696`` in release 1.2.1's build), so the ECO script reads the net at ``D`` from the
database. Four spare cells take the condition after the delay cell, so its hold margin stays,
and drive ``D`` in its place:

====================== ========= ===========================================================
cell                   kind      function
====================== ========= ===========================================================
bist_start_n           inv       the start condition, inverted
bist_start_next_n      nor2      with ``readout_busy``: the condition while no read-out is in
                                 progress
bist_start_held_n      inv       its inverse, beside the NOR2
bist_start_next        inv       the condition again, beside the flop, onto ``D``
====================== ========= ===========================================================

The NOR2 that is left nearest the register file lies about 400 um from the flop. Driven from
it, the wire on ``D`` came out with a Metal3 run that exceeded the kit's cumulative antenna
ratio at that small pin (202 against 200), so the inverter pair carries the result to a spare
beside the flop, whose input gate is twice as large as ``D``. A MUX2 with ``readout_busy`` on
its select and one input on the tie would do it all in one cell, but the nearest MUX2 that the
route can reach lies about 800 um from the register file.

The start pulse is the only way into the memory BIST: ``u_mbist`` leaves idle only on it, and
the macros' BIST ports are driven by ``u_mbist``'s command registers, which leave their reset
values only while BIST runs. A read-out can't begin while BIST runs either, because a swap
needs ``ACQ_ON``, which is low then. With the change BIST and a read-out never overlap in
function. In scan shift the command registers take chain data like any other register.

The path from ``readout_busy`` to the flop is new and single-cycle in ``core_clk``. Both cells
sit in front of a scan flop on the chains, so scan capture observes them through
``bist_start_pulse``.

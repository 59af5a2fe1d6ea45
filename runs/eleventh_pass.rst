Eleventh pass
=============

Release 1.0 was signed off with the standard cells read from the copy of the cell Liberty that
the kit's OpenROAD platform carries (revision 0.1.3), while the flow timed on the kit's own
revision 0.1.4. The eleventh pass signs off on the kit's revision alone, closes copy B's update
at its cause, and makes the ECO stage derive what it changes from the routed database.

Starting point: release 1.0 on the kit's Liberty
-------------------------------------------------

Both sign-off configurations now name, for each corner, the kit's own standard-cell Liberty
(``libs.ref``, revision 0.1.4) with the corner's ``lib`` key, and the flow, the ECO, the
engine's views, the flat timing check and the what-if script read the same files. Sign-off was
run with these corners, each level with its own output folder, on a copy of run tenth-2's
build (run eleventh-0).

========================= ======================== ==========================================
figure                    tenth-2 (revision 0.1.3) eleventh-0 (revision 0.1.4)
========================= ======================== ==========================================
verdict, fit_engine       PASS, 28 passed          PASS, 29 passed (the lock check applies)
fit_engine setup / hold   +0.469 / +0.090 ns       +0.313 / +0.062 ns
verdict, chinook_acq      PASS, 30 passed          FAIL, 30 passed, failed: slack
setup, func and bist      +0.064 ns (copy B)       -0.129 ns, 10 of 11,310 endpoints, TNS -0.510 ns
link, setup / hold, slow  +0.091 / +0.025 ns       +0.057 / -0.015 ns, 10 of 19 outputs miss hold
spi_miso in shift, slow   +0.030 ns                +0.003 ns
hold in shift, fast       +0.044 ns                +0.009 ns (``u_spi.cmd_addr[5]`` to ``u_reg_file.tpl_row[100]``)
core_clk spread in shift  1.1998 ns                1.1994 ns (``u_copy_b.u0_addr[0][12]``)
========================= ======================== ==========================================

::

    fail setup/func/slow_1p08V_125C: -0.12932 ns (at least 0),
        u_copy_b.g_macros.u_hist_b_0.a_rdata[3]$_DFF_P_/Q to u_copy_b.u3_data[0][20]$_SDFF_PP0_/D;
        10 of 11310 endpoints miss, by 0.5101 ns in all
    fail output_hold/func/slow_1p08V_125C: -0.015116 ns (at least 0), host_clk to out_data[8];
        10 of 19 endpoints miss, by 0.08226 ns in all
    SIGNOFF FAIL chinook_acq (not signed off): 30 passed; failed: slack

Copy B's update, measured
-------------------------

The update reaches copy B's macros from ``hist_update`` through the U0 and U1 registers of
``hist_copy``, and those stages pass with margin. The failing stage is U2, the one-cycle add
from the forwarding registers (``w1_data``, ``w2_data``, ``u3_data``) and the read capture
registers at the macro pins (``a_rdata``) to the write register ``u3_data``, all inside the
copy. In run tenth-2's sign-off (revision 0.1.3) its worst path, ``u_copy_b.w1_data[0][1]`` to
``u_copy_b.u3_data[0][20]``, took 7.80 ns of the 8.51 ns cycle at slow from clock pin to D pin,
against 8.51 ns less 0.25 ns of uncertainty and 0.38 ns of setup time:

============================================ ========= ==============================
part                                         ns        cells
============================================ ========= ==============================
clock to Q, ``w1_data`` driving 90 fF        0.57
forwarding mux (a221oi, nand3)               0.96      2
low byte, ripple through seven a21o          2.18      10
high byte's carry, saturation and selects    3.27      19
select tree to the 32 bits, last gate        0.81      5
============================================ ========= ==============================

Its 36 cells lie in copy B's channel between x 1,273 and 1,686 um, around the 100 um band gap
between ``u_hist_b_0`` (even bins, low half, west) and ``u_hist_b_1`` (even bins, high half,
east), whose origins are 785 um apart; from cell to cell the path covers about 1,570 um. No
passage is involved: the path stays in the channel. The bank's add serves two macros whose pins
for one bit are 785 um apart, so the placer kept the add between them, and each bit's capture
register, forwarding register and write register pulled it towards its own pin on one of the
two. The clock reaches the copy's registers through its clock gate in the middle band, above
the band gap, and nine buffer levels that come down through the gap; launch and capture differ
by 0.03 ns after the common path's credit.

The fix
-------

Each bank's two halves now face each other across the channel: the even bank in the west column
(``u_hist_X_0`` above the channel in R0, ``u_hist_X_1`` below it in MX) and the odd bank in the
east one (``_2`` and ``_3``). A macro's data pins run along its edge in bit order, so the pins of
one bit line up in x on both halves, and the choice between the low and the high half no longer
crosses between two macros. The add still spans the macro's width of about 670 um. No RTL
changes, so the cycle figures and the benches stand as they are.

Before the change went into the flow, a reviewer worked it through the trial's databases
(``doc/design_review.rst``, Histogram macro placement review). On global-route estimates of the
same trial, the worst update path went from -1.192 to -0.796 ns in copy B and from -1.130 to
-0.708 ns in copy A. The review also found that the core_clk pad drove the tree's eight taps
directly in the trial (1.525 pF, 3.84 ns of slew after global routing), where run tenth-2 had a
buf_16 from the tree builder's repair; the clock tree stage now puts a root buffer beside the
pad.

The ECO stage
-------------

The 1.0 list of six buffers and one pin buffer, named by instance from one database, is gone.
What the stage still changes at the end it derives from the routed database:

* Single-load buffers: on the paths below 0.05 ns of setup on the ECO's extraction, a buffer
  whose one load lies within 40 um is taken out and its load moves to the net in front of it,
  unless it came from hold repair, drives a clock or a port, is held as built, or its endpoint
  has less than 0.1 ns of hold (``short_buffers``).
* Electrical limits and hold on the route: the ECO's electrical repair (by sizing alone) and
  its hold repair run once more on the routed result, after the last changes.
* The host link window: global placement puts a buffer in front of out_clk's own edge mux
  select. The ECO times every pair of that buffer (none, buf_1 to buf_16) and the edge mux
  (mux2_1, mux2_2) at slow and fast, each in a session of its own on the routed result
  (``flow/eco_link.tcl``), keeps the pair whose least setup or hold margin is largest, and routes
  its cells again (``reports/eco_link.rpt``).

On tenth-2's ECO database the link sessions gave, at slow:

============== ============== ============ ============
select delay   edge mux       setup (ns)   hold (ns)
============== ============== ============ ============
none           mux2_2         -0.055       +0.119
buf_1 (1.0)    mux2_2         +0.057       -0.015
buf_8          mux2_2         +0.062       +0.002
buf_8          mux2_1         +0.035       +0.014
buf_16         mux2_1         +0.040       +0.012
============== ============== ============ ============

The window between the link's setup and hold is about 0.05 to 0.06 ns at slow on revision 0.1.4,
so 50 ps on both sides can't be had by moving out_clk; the cause is the 30 mA pad's rise and fall
asymmetry into 10 pF (about 0.67 ns) against the ±1.0 ns window.

Global routing's stray reports
------------------------------

The files ``\005`` and ``_..._p_odb__dbRow`` that runs left in the working folder were global
routing congestion reports. The router keeps a pointer to the name given with
``-congestion_report_file`` and later incremental routes wrote through it after the string was
freed, under whatever it had become (a SWIG pointer name, in one case). Each listed one unit of
overflow on ``net17428``, a BIST collar's data net with 64 pins along the edge of
``u_hist_b_1``, at a gcell of capacity 0 at the macro's corner. The full route had ended
without overflow; the incremental routes after the repairs had not. The name is now set once a
session from a variable that lives as long as the session, so the report lands under the
level's reports, and an overflow that an incremental route reports makes the stage route every
net again in full and stop if one is left. Both branches were tried on a trial's clock tree
database, one with tenth-2's stray report planted.

Trial eleventh-1
----------------

The chip from synthesis (tenth-2's netlist) to sign-off with the new floorplan, at twelve
threads, in a copy of the tree. The stages up to the detailed route ran with the flow of that
time, without the root buffer, the out_clk select buffer and the host clock mux's place below;
the ECO stage ran with the new last changes (it stopped once in ``short_buffers``, whose fix is
in the flow, and was run again).

* The ECO on its own view (the kit's Liberty, sign-off's extraction): setup -0.141 ns before it,
  -0.033 ns after its route, +0.154 ns after the last changes (three single-load buffers taken
  out), against tenth-1's -0.695, -0.230 and -0.129 ns. Hold -0.095 ns after its route.
* Sign-off: ``SIGNOFF FAIL chinook_acq: 27 passed; failed: slack, clocks, electrical,
  record``. Setup inside the chip passes in func and bist with +0.155 ns
  (``u_reg_file.counters[225]``), and neither copy's update is among the worst paths any more.
  spi_miso in shift passes with +0.146 ns.

The failures, and what the flow does about each:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - failure
     - cause and change
   * - link outputs at slow: setup -0.173 ns, hold -0.110 ns, 18 of 19 outputs
     - The placer put the host clock mux 560 um from the host_clk pad, where run tenth-2 had it
       beside the pad: pad and mux drove 0.32 and 0.31 pF, the host clock came 1.5 ns later,
       and 5% OCV on that delay closed the window. Global placement now moves the mux beside
       the select buffer at the pad.
   * - core_clk's spread in shift 1.721 ns (``u_out_ddr.hold[2]``)
     - The host domain's registers behind the same mux.
   * - slew and capacitance at ``u_pad_core_clk.u_cell/p2c`` (3.08 ns, 1,148 fF at slow)
     - The pad drove the tree's eight taps directly (found by the placement review). The clock
       tree stage now puts a root buffer beside the pad.
   * - capacitance at ``place17597/X`` (577 fF, buf_1)
     - The ECO's hold repair put two buffers on its input and the route left it over its limit.
       The ECO repairs electrical limits again on the route, by sizing.
   * - hold -0.095 ns at fast, ``u_copy_b.u1_read_low[1]`` to ``ro_valid``'s scan input
     - +0.008 ns after the ECO's hold repair, moved by its route. The ECO repairs hold again on
       the route.
   * - clock slew 190 ps at typical at ``scan_lockup_0/GATE_N``
     - Not changed. The latch's clock comes from the host domain's tree, which the mux's place
       changed.

The record check failed on figures that differ from ``runs/signoff.csv`` (wire length, the
setup figure), as it does for any run made without ``--record``.

Run eleventh-2
--------------

``make signoff THREADS=12`` on a fresh clone of commit ``8a8e1fe`` (the flow above with the root
buffer at the core_clk pad, the host clock mux at its pad, and the ECO's repairs on the route),
from an empty build folder, from 07:22 UTC. Two earlier starts of the same run, from ``a066c64``
and ``1cc9474``, were stopped in the chip's global routing and in the engine's layout when the
trial showed the host clock mux's place and the ECO's hold and electrical misses after its route.

* The engine's databases came out byte for byte those of release 1.0 (run tenth-2). ``SIGNOFF
  PASS fit_engine: 28 passed``, setup +0.313 ns and hold +0.062 ns on the kit's Liberty.
* The chip: global routing ended without overflow (no incremental route reported one), and
  the detailed route without violations. The host clock mux sat beside its pad.
* The ECO on its own view: setup -0.329 ns before it, -0.145 ns after its repairs on the
  extraction, -1.350 ns and hold -0.832 ns after its route, -1.408 / +0.051 ns after the repairs
  on the route (50 hold buffers, 3 drivers sized). The link sessions kept buf_8 and mux2_1 with
  a least margin of -0.037 ns at slow: no pair of the candidates met both setup and hold.
* ``SIGNOFF FAIL chinook_acq (not signed off): 27 passed; failed: slack, clocks, electrical``.
  Routing, LVS, DRC with density, antennas, IR drop (0.80%), bench, coverage and mutants pass.
* The project's checks on the final databases: scan shift and capture through all eight chains
  (860 to 878 flops), memory BIST (10,244 cycles, a fault flagged on each macro), the workload
  (interval 16.00, latency 42), the four-state power-up, the chain order and the routed layers
  pass. Flat timing fails in func and bist at slow (-1.408 ns) and in shift at fast (-0.091 ns),
  and utilisation reads 52.08% against 52%. Every self-test passes. The run ended at 09:49 UTC
  (the chip's layout 80 minutes, its sign-off 27).

::

    fail setup/func/slow_1p08V_125C: -1.4079 ns (at least 0), u_frame_fifo.header_done$_DFFE_PN0P_/Q
        to u_frame_fifo.g_entry[4].held_entry[6]$_DFF_P_/D; 82 of 11313 endpoints miss, by 56.09 ns in all
    fail output_hold/func/slow_1p08V_125C: -0.037407 ns (at least 0), host_clk to out_data[13]; 5 of 19
    fail hold/shift/fast_1p32V_m40C: -0.091067 ns (at least 0), u_spi.cmd_data[27]$_DFFE_PN0P_/Q
        to u_reg_file.tpl_row[27]$_DFFE_PN0P_/D; 11 of 15945 endpoints miss
    fail port_skew/shift/slow_1p08V_125C/core_clk: 1.7078 ns (at most 1.2),
        u_copy_b.u0_value[0][20]$_SDFF_PP0_/CLK at 5.124, mean 3.416; 75 of 4639 port registers over
    fail slew/func/typ_1p20V_25C: 193.67 ps (at most 150), scan_lockup_0/GATE_N
    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_copy_b.g_macros.u_hist_b_0.u_macro/A_REN
        1.301 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_template.u_tpl_0.u_macro/A_DOUT[59]
        65.6 fF (at most 64)

========================================= ================ ============= ===============
figure                                    tenth-2 (0.1.3)  eleventh-0    eleventh-2
========================================= ================ ============= ===============
setup, worst in func at slow              +0.064 ns        -0.129 ns     -1.408 ns
copy B's update / copy A's update         +0.064 / \-      -0.129 / \-   -0.504 / +0.211
link setup / hold at slow                 +0.091 / +0.025  +0.057/-0.015 +0.036 / -0.037
spi_miso in shift at slow                 +0.030           +0.003        +0.592
hold in shift at fast                     +0.044           +0.009        -0.091
core_clk's spread in shift at slow        1.1998           1.1994        1.708
cell area (um2)                           616,793          616,793       623,021
IR drop                                   0.72%            0.73%         0.80%
========================================= ================ ============= ===============

What each miss comes from, read from the paths on run eleventh-2's sign-off inputs:

* Frame FIFO, -1.408 ns: ``header_done`` reaches the held entries through six dlygate4sd3
  cells (about 4.3 ns) that the hold repair of the earlier stages put there, and through
  buf_1 fanout buffers on 0.19 and 0.14 pF. The capture clock reaches the entries' clock gates
  through a tree buffer (``clkbuf_3_4_1_core_clk_in``) that drives leaves both in the middle
  band and in copy B's channel, 0.79 pF and 1.17 ns across the macro row, so the hold repair had
  seen a launch 1.1 ns ahead of the capture.
* Copy B's update, -0.504 ns: the read capture register ``u_hist_b_1.a_rdata[9]`` drives
  0.19 pF, and the add's mux sits behind a buf_1 fanout buffer on 0.24 pF (1.40 ns) that also
  carries the read-out path to the frame FIFO at the east end. Copy A's update passes with
  +0.211 ns.
* Host link hold, -0.037 ns: setup and hold at slow add up to about 0.03 ns at every output,
  and the out_clk select delays on offer move the window in steps of about 0.1 ns
  (``reports/eco_link.rpt``: none -0.053 / +0.081 ns, buf_8 with mux2_1 +0.036 / -0.037 ns).
* core_clk's spread in shift, 1.708 ns: some of copy B's U0 registers were placed in the
  middle band beside ``hist_update``, and after the ECO split their clock net the tree buffer
  above drove groups on both sides of copy B's upper macro row over 0.70 pF (1.04 ns at fast to
  the middle band's group).
* Slew at ``u_hist_b_0``'s A_REN and A_MEN and 65.6 fF at ``u_tpl_0``'s A_DOUT[59]: nets that
  the ECO's first repair would buffer beside the macro pin; its repair on the route sizes only.

Left as they are: two attempts on the kit's revision were made (trial eleventh-1 and run
eleventh-2); a third, on the clock tree's clusters across the macro rows and the buffering of
the read capture registers, did not fit in the pass. The release bars, the hand-off views and
the gate-level summaries were not made for this run, since it is not signed off;
``runs/handoff/`` keeps release 1.0's. The layout picture of run eleventh-2 is
``runs/chinook_acq_eleventh_final.png``, written by ``flow/layout_image.py`` in the final
stage.

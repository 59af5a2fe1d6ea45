Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later by reading the plan against the
requirements. Each finding below came with a failing case. The table keeps
the case, its severity, what changed, and the test or run that covers it.
"Bench" means the chip testbench (``tb/chinook_acq_tb.sv``) unless the
engine bench is named.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 34 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - SPI logic released by SCLK edges loses the first two command bits
       after ``rst_n`` rises while SCLK is idle.
     - high
     - SPI shift logic is cleared while CS_N is high or the chip is in
       reset and released by the CS_N fall. The minimum time from
       ``rst_n`` rising to CS_N falling is 100 ns.
     - Bench run ``resets``: SPI frame 100 ns after ``rst_n`` rises, and a
       frame right after CS_N rises.
   * - A record needing two writes into a 32-bit output FIFO lands at cycle
       44, and waits behind a whole histogram frame.
     - high
     - Records go through their own 64-bit FIFO in one write. Frames go as
       18-word packets, and records go first at packet boundaries. Records
       that find the FIFO full are dropped and counted.
     - ``record_latency_cycles`` from ``LAT_MAX`` in every bench run with
       records; run ``workload`` reads frames out under the full record
       rate; run ``ready`` checks ``REC_DROP``.
   * - The BIST read path is untimed, since the macro Liberty times DOUT
       only from the functional clock.
     - high
     - Each port's CLK and BIST_CLK come from one gated clock, and
       BIST_EN is the only selector. Mode ``bist`` is ``func`` with case
       analysis on the BIST enables.
     - The flow's per-mode check in ``bist`` after the clock tree (run
       first-6): the template read and compare met once the collars
       registered the read data (it missed by 1.7 ns before). The chip's
       whole sign-off run in ``bist`` has not finished.
   * - The host link window cannot close with 0.6 ns of setup uncertainty
       on ``out_clk``.
     - high
     - ``out_clk`` carries only on-chip uncertainty, because it leaves with
       its data from the same ``host_clk`` edge. Every east output uses the
       30 mA pad with its flop pair and mux at the pad.
     - Open: the flow's check after the clock tree reads -0.65 ns on
       ``out_data`` at the slow corner (run first-6), from the pads' rise
       and fall delays and OCV on unshared paths. Listed in
       ``signoff/pending``.
   * - The engines do not fit their floorplan slots, and the template
       channel is sealed.
     - high
     - Engines are sized from their routed area, 490 by 810 um, with 100 um
       corridors above and below them and 120 um gaps beside the template
       stack; the global placer keeps out of the stack's channel and the
       corridors. The first full pass's 40 um corridors and 80 um gaps
       overflowed in global routing (run first-6).
     - Global placement of both levels on the designed floorplan, the
       floorplan check in CI, and the chip's global routing without
       overflow in the second pass (run second-3).
   * - Three engines miss the record latency and one misses the window
       interval.
     - medium
     - ``NUM_ENGINES`` stays 2.
     - ``record_latency_cycles`` and ``window_interval_cycles`` in the bench.
   * - The 16-cycle window interval has no margin, since a busy flag that
       falls after the last E7 starts the next window at cycle 35.
     - medium
     - The engine's input register is separate from its residuals and takes
       the next window before the engine frees.
     - Run ``workload`` at one window per 16 cycles with ``WIN_DROP`` read
       as 0, and run ``dense`` with its drops counted exactly.
   * - An asynchronous output reset cuts the forwarded clock and leaves a
       runt pulse.
     - medium
     - The ``out_clk`` flops have constant inputs and no reset, and the
       output path's reset acts synchronously in ``host_clk`` with
       ``out_valid`` low.
     - Run ``resets`` asserts ``OUT_RST`` in mid-frame and checks full-width
       ``out_clk`` pulses and no word while in reset.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 34 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A second pulse that crosses the threshold inside an open window
       either opens an overlapping window (its ion counted twice) or is
       lost when it peaks after the window.
     - high
     - Windows never overlap. A new window opens only on a rising sample
       above threshold after the previous window's last sample, and starts
       no earlier than that sample plus one.
     - Model self-check (windows never overlap) and the model's windows in
       every bench run; the front end's window rule in run ``workload``.
   * - Windows arriving with 2 cycles of jitter are dropped at the rated
       16-cycle interval when the engine accepts only 2 cycles before E0
       (windows for engine 0 at 675, 706, 738, 770 and 801).
     - high
     - The engine takes a window up to three cycles before its E0. The
       record latency budget becomes 43 cycles.
     - Run ``workload`` (``WIN_DROP`` = 0 over a train that walks through
       the clock phases), and ``record_latency_cycles`` against 43.
   * - ``host_ready`` acts late, so a host that treats valid and ready as a
       per-word handshake loses words.
     - medium
     - Every word with ``out_valid`` high is a transfer. The link stops in
       mid-packet once the synchronised ``host_ready`` is low, and the host
       must take 8 more words after it pulls ``host_ready`` low.
     - Run ``ready``: ``host_ready`` low in mid-packet, words counted after
       it falls.
   * - Clearing the SPI command toggle on CS_N high makes a second command,
       and a reset in mid-frame turns the rest of the frame into a command.
     - high
     - The command toggle and payload are cleared by ``rst_n`` alone. After
       reset the port takes frames only once CS_N has been seen high.
     - Run ``spi`` (CS_N rising after a write makes no second write) and run
       ``resets`` (a frame cut by ``rst_n`` is ignored).

Tenth pass
==========

The tenth pass closes the chip's last two setup misses of run ninth-5 (copy B's update, -0.039
ns at one endpoint, and the host link, -0.005 ns at three outputs) by changes that the ECO stage
makes last on the routed result. Trial tenth-1 runs the ECO stage and the stages after it on
seventh-4's routed chip (the same databases as ninth-5 up to the detailed route); tenth-2 is
``make signoff`` on a fresh clone.

What-if timing on ninth-5's final database
------------------------------------------

``scripts/eco_whatif.tcl`` times a final chip database on sign-off's inputs (the platform's
standard-cell Liberty, sign-off's per-corner SPEF, the mode's SDC) as built or with changes made
first. As built it gives ninth-5's sign-off figures (setup -0.0388 ns, hold of the link outputs
+0.1426 ns, func at slow). A changed cell keeps its extracted nets, and a new or extended net has
no wire, so these are estimates.

Copy B. The update select reaches ``u_copy_b.u3_data[0][*]`` through a buffer tree
(``place15171``, ``rebuffer21768``, ``place15169``, buf_8 and buf_16) whose last branches end in
one or two further buffers, each driving only the next cell at 8 to 10 fF, for about 0.11 ns
each at slow. The endpoint that missed (``u3_data[0][20]``) sat behind ``rebuffer23693``, a
buf_16 on 7.4 fF. The next ones behind it were ``u3_data[0][0]`` (+0.015 ns, behind
``place15160``, a buf_2 on 5 fF in front of its D input, 0.24 ns), ``u3_data[0][18]`` (+0.028
ns, ``rebuffer23686``), ``u3_data[0][17]`` (+0.030 ns, ``rebuffer23691``), ``u3_data[0][21]``
(+0.043 ns, ``rebuffer23689``) and ``u3_data[0][16]`` (+0.051 ns, ``rebuffer23688``). Each of
these six buffers is taken out and its load moved to the net in front of it.

The host link. ``out_data[12]`` missed by 0.005 ns at slow with the data rising against out_clk
falling, while the hold margin was 0.143 ns (``out_data[8]``, falling against rising). The output
pad is about 0.67 ns slower rising than falling into its 10 pF, so the two checks meet the same
asymmetry from opposite sides and the window left between them is about 0.14 ns at slow. Moving
out_clk later than every data bit spends hold margin on setup.

================================================== ============ ============= =============
change (func, slow)                                copy B worst link setup    link hold
================================================== ============ ============= =============
as built (ninth-5)                                 -0.0388      -0.0051       +0.1426
out_clk's edge mux mux2_2 to mux2_1                -0.0388      -0.0314       +0.1568
out_clk's edge and test mux to mux2_1              -0.0388      +0.0123       +0.0073
buf_1 in front of out_clk's edge mux select        -0.0388      +0.0862       +0.0376
buf_2 there                                        -0.0388      +0.0905       +0.0374
buf_4 there                                        -0.0388      +0.0877       +0.0127
``rebuffer23693`` taken out                        +0.0150      -0.0051       +0.1426
the six buffers out and buf_1 (the chosen list)    +0.0772      +0.0862       +0.0376
================================================== ============ ============= =============

A smaller test mux on out_clk's pad slows its edge into the pad and widens the pad's rise and
fall asymmetry, so it closes the window from both sides. The buf_1 is the choice: at typical it
gives +0.20 ns setup and +0.20 ns hold, at fast +0.30 and +0.31 ns. With the chosen list no
hold path of func, shift or bist at any corner came within the worst dozen of its mode, and the
worst hold outside the link stayed at ninth-5's figures.

The ECO's last changes
----------------------

The ECO stage makes the changes a level names (``eco_bypass_buffers``, ``eco_pin_buffers``)
after its repairs and their route and after any routed passes, so the repairs decide and route
as before. The changes are made on the database (``bypass_buffer`` and ``buffer_pin`` in
``flow/eco_repairs.tcl``); each stops the stage if its cell or pin is missing. The new buffer is
placed at its edge mux and legalised with every other cell held, and only the nets on the
changed cells lose their wires and are routed again, with the antenna repair as after the
ECO's route. The stage then extracts again and reports the result as "after the last changes"
in ``eco_slack.rpt``.

Trial tenth-1
-------------

The ECO stage and the stages after it (six threads), from seventh-4's routed chip, in a copy of
the tree that became commit ``45ca05a`` and differs from it only in a comment of the chip's
settings; the engine is ninth-5's, with its sign-off record.

* ECO stage, on its own view (the kit's Liberty, sign-off's extraction): setup -0.230 ns after
  the ECO's route (as ninth-1 and ninth-5), -0.129 ns after the last changes, hold +0.045 ns.
  The last changes added 1 cell and changed 7, rerouted 28 nets and left no route violation.
* Sign-off (``signoff run signoff/chinook_acq.toml``, its figures): setup passes at every
  corner and mode, worst +0.0301 ns (spi_miso in shift at slow, unchanged), copy B +0.0637 ns
  (``u3_data[0][20]``), the link outputs +0.0908 ns (``out_data[1]``); hold passes, worst
  +0.0246 ns (``out_data[8]`` at slow, the link window), +0.0444 ns in shift at fast. core_clk's
  spread in shift 1.1998 ns against 1.2 (the same register as ninth-5, ``u_copy_b.u0_addr[0][12]``),
  IR drop 0.72% / 0.64%, power 57.39 mW, cell area 616,793 um2. DRC, LVS, antennas, routing and
  electrical pass.
* The verdict was ``SIGNOFF FAIL: 29 passed; failed: slack`` with one failed item: the pending
  row ``chinook_acq:slack`` had nothing under it ("remove the row"). The pending list was then
  emptied (commit ``3355148``).
* Flat timing on tenth-1's final netlists and sign-off's SPEF (``flat_timing.sh``): PASS in all
  six sessions; setup +0.064 ns in func and bist (copy B), +0.030 ns in shift (spi_miso); hold
  +0.060 ns in func and bist, +0.044 ns in shift.

The ECO's own view still reads -0.129 ns, about 0.19 ns below sign-off, which is the kit's
Liberty revision 0.1.4 against sign-off's 0.1.3 (``runs/ninth_pass.rst``).

Run tenth-2
-----------

``make signoff THREADS=12`` on a fresh clone of commit ``3355148`` (the last changes, and the
pending list emptied), from an empty build folder, in one run from 00:01 to 02:38 UTC on 26 December (the chip's layout 92 minutes, its sign-off
28).

* The engine's databases came out byte for byte those of runs eighth-4 and ninth-5, the chip's
  up to the detailed route byte for byte ninth-5's, and the chip's ECO and final databases byte
  for byte trial tenth-1's, made at six threads. The ECO stage's report is tenth-1's: -0.230 ns
  after its route and -0.129 ns after the last changes on its own view, hold +0.045 ns.
* ``SIGNOFF PASS fit_engine: 28 passed``, with setup +0.469 ns and hold +0.090 ns, as before.
* ``SIGNOFF PASS chinook_acq: 30 passed``, with tenth-1's figures: setup +0.0301 ns (spi_miso in
  shift at slow), copy B +0.0637 ns, the link outputs +0.0908 ns; hold +0.0246 ns (the link at
  slow), +0.0444 ns in shift at fast; core_clk's spread in shift 1.1998 ns against 1.2; IR drop
  0.72% / 0.64%; power 57.39 mW; cell area 616,793 um2. The figures are in ``runs/signoff.csv``.
* The project's checks all pass on the final databases: flat timing in all six sessions (setup
  +0.064 ns in func and bist, +0.030 ns in shift; hold +0.060 ns in func and bist, +0.044 ns in
  shift; across the engines' edges +0.463 ns setup and +0.216 ns hold), utilisation 51.95%, the
  scan chains (860 to 878 flops, 2.1%) and their shift and capture on the final netlists, the
  routed layers, memory BIST (10,244 cycles, a fault flagged on each of the ten macros), the
  sustained workload (interval 16.00, latency 42) and the four-state power-up, and every
  self-test. The gate-level summaries in ``runs/handoff/`` are this run's.

Release run
-----------

The release bars ran on tenth-2's build, each with its own output folder and without
``--record``: ``signoff run signoff/fit_engine.toml --release`` gave ``SIGNOFF PASS fit_engine:
29 passed``, and ``signoff run signoff/chinook_acq.toml --release`` gave ``SIGNOFF PASS
chinook_acq: 31 passed``, with the same figures as the run's own sign-off. The chip's release run
started while tenth-2's project checks were still running; it read only the final databases and
the engine's sign-off record, which were complete by then. ``make handoff-views`` then wrote both
levels' views from the same build (GDS, netlists, SPEF of each corner, the SDC of every mode, the
engine's LEF and Liberty, and the pin maps); they are not committed.

Left as they are: core_clk's spread in shift (1.1998 ns against 1.2 ns) and the link's hold at
slow (+0.025 ns) are the thinnest margins; the ECO's own view still reads copy B at -0.129 ns on
the kit's Liberty revision 0.1.4.


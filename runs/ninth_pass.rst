Ninth pass
==========

The ninth pass finds why the flow's figures and sign-off's disagreed, and makes the ECO stage
judge the routed chip as sign-off does. Runs ninth-1 to ninth-4 start from seventh-4's routed
chip (the same databases as eighth-4 up to the detailed route) and run the ECO stage and the
stages after it; ninth-5 is a clean ``make signoff`` from a fresh clone.

Two differences between the flow and sign-off
---------------------------------------------

On eighth-4's final chip, copy B's worst update path (``u_copy_b.g_macros.u_hist_b_0.a_rdata[3]``
to ``u_copy_b.u3_data[0][20]``) was timed in one OpenROAD session per case, func at slow, with
the same netlist and SDC:

========================================= ================ ===================
standard-cell Liberty                     flow extraction  sign-off extraction
========================================= ================ ===================
the kit's own (revision 0.1.4)            +0.037 ns        -0.215 ns
the kit platform's copy (revision 0.1.3)  +0.249 ns        -0.001 ns
========================================= ================ ===================

* Sign-off reads the standard cells from the copy of the kit's Liberty that its OpenROAD
  platform carries (revision 0.1.3). The flow, and the flat timing check, read the kit's own
  revision 0.1.4, whose tables differ and read this path 0.21 ns slower.
* Sign-off extracts the slow corner with maximum RC: its SPEF carries ``*C_UNIT 1.12 PF`` (0.88
  at fast), on the same rules and extraction as the flow's nominal one, which the ECO read at
  both corners. This path reads 0.25 ns worse with it.

The two cancelled on this path, which is why the ECO's nominal figure (+0.037 ns) and
sign-off's (-0.0008 ns) were close while both were wrong by a quarter of a nanosecond. The flow's
own extraction with its capacitance unit set to 1.12, read with the platform's Liberty, gives
sign-off's figures to the picosecond (copy B -0.001 ns, worst setup -0.0127 ns at
``out_data[12]``).

The flat timing check's 1 to 3% more delay per cell, against the level, was the Liberty
revision and nothing else: with the platform's Liberty the flat session gives the level's
figures (func at slow: -0.013 ns at ``out_data[12]``, TNS -0.024 ns). The check now reads the
standard cells as sign-off does; ``--liberty kit`` runs it on the kit's own revision.

Changes to the ECO stage
------------------------

* Each corner reads a copy of the extraction with sign-off's capacitance unit (1.12 at slow,
  0.88 at fast), in the main session and in the test-mode sessions. The margins that stood in
  for the slow corner's 12% come down to margins alone (slew 10%, capacitance 5%, the
  resizer's 5%).
* The ECO's Liberty is a Makefile setting (``ECO_LIBERTY``). It stays the kit's own revision
  at both levels, as in every other stage; timed on sign-off's copy, the chip came out worse at
  sign-off (ninth-2 against ninth-1 below).
* Routed passes (``eco_routed_passes``): after the ECO's route, more passes of clock buffer and
  data path sizing on the new extraction, routing only the changed cells' nets, while setup lies
  below a goal or a register lies late in shift; before each pass a shift-mode session lists
  the late registers again on the routed result, and the pass first advances their clocks. The
  trials below show them losing what they gain, and the chip leaves them off.
* The shift-mode session lists the registers within 0.3 ns of the target as well, so that the
  clock sizing for setup can't make one of them the latest. In ninth-4 this changed none of the
  ECO's decisions against ninth-1.

Trials
------

============================== ============ ============ ============
ECO's view, setup (ns)         ninth-1      ninth-2      ninth-4
============================== ============ ============ ============
Liberty                        kit          platform     kit
before the ECO                 -0.695       -0.482       -0.695
after the repairs              -0.157       +0.030       -0.157
after the ECO's route          -0.230       -0.099       -0.230
after a routed pass            \-           -0.102 (3)   -0.309
hold after the route           +0.045       +0.049       +0.045
============================== ============ ============ ============

Ninth-1 and ninth-2 ran the ECO on sign-off's RC before the routed passes existed. The ECO's
view is sign-off's own in ninth-2 and the kit revision's, 0.2 ns or so more pessimistic on copy
B, in ninth-1.

Sign-off of the trials, on their own copies of the tree:

=================================== ============ ============
check                               ninth-1      ninth-2
=================================== ============ ============
setup inside the chip, slow (ns)    -0.039 (1)   -0.098 (1)
host link outputs, slow (ns)        -0.005 (3)   -0.005 (3)
hold, worst (ns)                    +0.044       +0.049
slew / capacitance / fanout         pass         pass
clock slew, typical (ps)            135          135
core_clk port skew in shift (ns)    1.1999       1.227 (fail)
routing, antennas                   clean        clean
IR drop                             pass         pass
=================================== ============ ============

The trials' copies of the tree carried the record of eighth-4's engine sign-off, whose GDS
bytes differ from the seventh-4 engine that the trials link. Sign-off therefore did not take
the engine as signed off: its DRC read inside the engine (4,119 TopMetal2 fill markers there,
as in eighth-1), its LVS stopped on the engine, and its power left the engine out (32.5 mW).
These are not results of the chip.

Ninth-2, timed on exactly sign-off's view, came out worse than ninth-1: the route took its
worst path from +0.030 to -0.099 ns, and the clock sizing for setup moved a copy B register
(``u_copy_b.u0_addr[0][12]``) to 1.227 ns after core_clk's mean in shift. Ninth-1's kit
revision reads copy B 0.2 ns slower than sign-off, and that pessimism stands as margin.

Routed passes on ninth-2's result (ninth-3, the pass alone run on a copy of ninth-2's ECO
database, the column's (3) above): data path sizing alone kept three cells, read -0.097 ns on
the extraction and -0.115 ns after their nets were routed again; with the clock buffers too it
read -0.065 ns and -0.102 ns after the route. Ninth-4 is ninth-1 with the routed passes and
the wider shift list. Up to its route it made ninth-1's changes one for one (-0.230 ns). Its
first pass advanced three late clocks in shift (the shift session's excess over the target
from 0.281 to 0.248 ns on the kit's Liberty) and sized 17 cells, and took setup to -0.309 ns on
its view and to -0.130 ns on sign-off's (the database timed with the platform's Liberty and the
slow extraction), against ninth-1's -0.039 ns. It was stopped in its second pass. Rerouting
the nets of the cells on the worst paths takes back what their sizing gains, so the passes are
off for the chip, and the clean run takes ninth-1's ECO.

Ninth-5: make signoff
---------------------

Ninth-5 began as ``make signoff THREADS=8`` on a fresh clone of commit ``cf69818`` with an empty
``build/``, which then timed the chip's ECO on the platform's Liberty. Commits ``4395084`` and
``5a261d5`` (the ECO's Liberty back to the kit's, the routed passes off, comments) were pulled
into the clone while its chip was in global routing. The running ``make`` had already read
``cf69818``'s Makefile, so its chip ECO still ran on the platform's Liberty, as ninth-2 had
(-0.482, +0.030 and -0.099 ns on its view, the same as ninth-2), and a sub-make then began to
build the engine again for the changed comments in the flow's common script. The run was
stopped there. In the same tree, at ``5a261d5``:

* the engine's databases made again from the floorplan came out byte for byte the same as
  eighth-4's (floorplan to final; the GDS differs only in its header's date), so the rest of
  the engine's run was taken as built;
* the chip's databases up to the detailed route are byte for byte seventh-4's, as in eighth-4;
* the chip's ECO and the stages after it were made again with ``make eco gds``, the earlier
  stages given as old, and the remaining steps of ``make signoff`` ran: sign-off of each level
  and the project's checks with their self-tests.

The chip's ECO database came out byte for byte ninth-1's, which was made at six threads. A
single uninterrupted ``make signoff`` at ``5a261d5`` has not been run.

Engine: ``SIGNOFF PASS fit_engine: 28 passed``, figures as in fifth-0 (setup +0.469 ns, hold
+0.090 ns). Chip: ``SIGNOFF OPEN chinook_acq (not signed off): 29 passed; open: slack``.

=================================== ============ ============
check                               eighth-4     ninth-5
=================================== ============ ============
setup inside the chip, slow (ns)    -0.0008 (1)  -0.039 (1)
host link outputs, slow (ns)        -0.013 (3)   -0.005 (3)
spi_miso in shift, slow (ns)        +0.021       +0.030
hold, worst (ns)                    +0.064       +0.044
slew / capacitance / fanout         pass         pass
clock slew, typical (ps)            135          135
core_clk port skew in shift (ns)    1.13 (early) 1.1999 (late)
routing, LVS, DRC, antennas         clean        clean
IR drop, VDD / VSS                  0.72 / 0.64% 0.72 / 0.64%
power (mW)                          57.4         57.4
cell area (um2)                     616,745      616,945
=================================== ============ ============

The setup miss is ``u_copy_b.w1_data[0][1]`` to ``u_copy_b.u3_data[0][20]``, inside copy B's
update. core_clk's spread in shift stands 0.1 ps inside its limit, at ``u_copy_b.u0_addr[0][12]``.
Eighth-4's smaller setup miss came from an ECO that read its paths on the nominal extraction;
the two errors of that view (the Liberty revision and the slow corner's capacitance) cancelled
on its worst path, by chance.

The project's checks in the same tree, on the final databases and netlists:

========================== ======== ===================================================
step                       result   figures
========================== ======== ===================================================
scan shift                 pass     8 chains of 860 to 878 flops (2.1%), capture checked
memory BIST, gate level    pass     10,244 cycles, a fault flagged on each of ten macros
workload, gate level       pass     window interval 16.00, record latency 42
four-state                 pass     no control output unknown after reset
flat timing                fail     setup -0.039 ns in func and bist (TNS -0.053 ns, the
                                    level's misses); spi_miso in shift +0.030 ns; hold
                                    +0.060 / +0.044 / +0.060 ns in func, shift, bist
utilisation                pass     51.95%
chains                     pass     4,639 flops on chains, 45 spare flops off them
routed layers              pass     signal routing on Metal1 to Metal5
every self-test            pass     each check fails on its bad input
========================== ======== ===================================================

Flat timing on the kit's own cell Liberty (``scripts/flat_timing.sh --liberty kit --corner slow
--mode func``, on the same inputs) reads -0.230 ns (TNS -1.523 ns) at
``u_copy_b.g_macros.u_hist_b_0.a_rdata[3]`` to ``u_copy_b.u3_data[0][20]``, the ECO's own
figure after its route.

The release bars on the same build: ``signoff run --release`` gives ``SIGNOFF PASS fit_engine:
29 passed`` and ``SIGNOFF FAIL chinook_acq (not signed off): 30 passed; failed: slack``.

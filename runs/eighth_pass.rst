Eighth pass
===========

The eighth pass closes what seventh-4 left open by changing the ECO stage, and the chip bench's
late-synchroniser run. Runs eighth-1 to eighth-3 and eighth-5 start from seventh-4's routed
database (seventh-2's placement) and run only the ECO stage and the stages after it. Eighth-4
is a clean ``make signoff`` from a fresh clone.

Late synchronisers in the chip bench
------------------------------------

The ``metastable`` run failed because it asked for every record of the rated train, while the
specification's rule is that a window arriving while both engines hold one is dropped and
counted. With a late cycle at the ADC crossing, the train at the engines' capacity brings some
windows 14 or 15 cycles after the one before. The run now checks the rule itself (the records
that arrive, ``WIN_DROP``, ``WIN_COUNT``, ``ION_COUNT``, the frames less the dropped ions, and
that each dropped window came while both engines held a window taken less than 32 cycles
before); ``tb/README.rst`` gives the check, its self-test and the seeds' results (0 to 2 of
2,183 windows dropped, latency 43).

The coverage run then stopped on the RTL alone: it builds the RTL with the bench's define but
without its files, and ``sync_2ff`` referred to the model's package. Both synchronisers now
include the package under the define, behind an include guard. Synthesis does not set the
define, and its netlist is byte for byte the one of seventh-4. Bench and coverage pass
(coverage 99.5% of lines, 97.5% of branches), and their pending rows are removed.

ECO repairs on the extraction
-----------------------------

Seventh-4's misses had one cause in common: the resizer judges every net that it touches on a
placement estimate, which cannot see a route that goes round a macro, nor skew, nor the test
modes. The ECO stage now first repairs on the routed extraction itself (``flow/eco_repairs.tcl``),
changing cells only, before the resizer's own electrical and hold repairs:

* slew more than 80% of its limit and capacitance more than 88% of its limit at any pin: a
  buffer or inverter driver goes to size 8 or 16, a larger size of the same cell where the kit
  has one, otherwise a buffer beside the driver; a macro input over its limit also gets a buffer
  beside the macro pin, and a macro output one beside it;
* clock pins over 150 ps at slow: the net is split by groups of sinks within 100 um, each with
  its own buffer, and its driver goes to size 16 (the host tree's level-4 net of 1.5 mm);
* core_clk's spread in shift: a session in shift mode lists the flip-flops later than the mean
  by more than 1.0 ns, and the buffers on their way from the root are made larger until the
  latest has come forward by the excess; the SPI's shift tap becomes a delay cell, since its
  registers came 1.31 ns before the mean (eighth-2);
* setup: clock buffers of the launch branch made larger and of the capture branch smaller
  where setup gains and hold, slew and the spread allow, then one size up for cells on the 100
  worst paths;
* hold in the test modes: a session per test mode at fast lists the endpoints within the hold
  margin, and each gets delay cells where the functional setup slack leaves 1 ns per cell.

The resizer's own setup repair is left out after these. On placement estimates it took
eighth-1 from -0.026 to -0.041 ns on the extraction. On the extraction alone (eighth-3) its pin
swaps read +0.201 ns before the route and gave +0.047 ns after it, since a swapped pin loses its
extracted wire.

============================ ========== ========== ========== ==========
flow extraction, setup (ns)  seventh-4  eighth-1   eighth-2   eighth-3
============================ ========== ========== ========== ==========
before the ECO               -0.366     -0.366     -0.366     -0.366
after the repairs                       -0.026     +0.111     +0.201
after the ECO's route        -0.153     -0.041     +0.089     +0.047
hold after the route         +0.032     +0.031     +0.005     -0.001
core slew / capacitance      12 / 7     0 / 0      0 / 0      0 / 0
============================ ========== ========== ========== ==========

Eighth-1 had the electrical, clock slew, clock sizing and test-mode hold repairs; eighth-2 added
the capacitance margin, the shift spread and the data path sizing; eighth-3 the resizer on the
extraction alone, and was stopped after its ECO. Two more trials were stopped in their ECO
when the scripts changed under them.

Sign-off of the trials, whole runs on their own copies of the tree (eighth-2 ends ``SIGNOFF
FAIL chinook_acq: 26 passed; failed: electrical, record; open: slack, clocks``, where the
electrical failure is only its pending row, with nothing left under it, and the record the
figures that moved):

=================================== ============ ============ ============ ============
check                               seventh-4    eighth-1     eighth-2     eighth-5
=================================== ============ ============ ============ ============
setup inside the chip, slow (ns)    -0.301       -0.179       -0.040       -0.022
host link outputs, slow (ns)        -0.045       -0.072       -0.013       -0.013
hold, worst (ns)                    -0.106       +0.061       +0.048       +0.063
slew / capacitance pins, slow       16 / 13      0 / 5        0 / 0        0 / 0
clock slew, typical (ps)            777          pass         pass         134
core_clk port skew in shift (ns)    1.33         1.39         1.31 (early) 1.13
routing, LVS, DRC, antennas         clean        see below    clean        clean
IR drop, VDD                        0.72%        \-           0.72%        0.72%
cell area (um2)                     614,584      616,464      616,709      616,718
=================================== ============ ============ ============ ============

Eighth-1's copy of the tree had no record of the engine's own sign-off, so its DRC read inside
the engine (4,119 TopMetal2 fill markers there) and its LVS stopped on the engine, and its
power left the engine out (32.4 mW). The later copies carry the engine's record, and their DRC,
LVS and power (57.4 mW) read as in seventh-4. Eighth-1's five capacitance misses were 3 to 10%
over at slow on nets that read inside their limit on the nominal extraction, which gave the
capacitance margin of 12%. Eighth-2's port skew in shift was on the early side, at the SPI's
registers (``u_spi.cmd_data[0]``, 2.06 ns against a mean of 3.37 ns). Eighth-5 is eighth-2 with
the SPI's tap as a delay cell and the spread counted over flip-flops only. It ends ``SIGNOFF
FAIL chinook_acq: 26 passed; failed: clocks, electrical, record; open: slack``, where clocks and
electrical fail only on their pending rows, which nothing is left under, and the record on the
figures that moved.

What eighth-5 leaves: copy B's histogram update at one endpoint (-0.022 ns,
``u_copy_b.w1_data[0][1]`` to ``u_copy_b.u3_data[0][0]``), and three host link outputs
(-0.013 ns, ``out_data[12]`` worst). The northern select leaf is now ``buf_16``, and its 170 fF
of wire along the pad row still takes 0.26 ns. Making the out_clk leaf smaller was tried on
eighth-5's extraction at one corner: setup of the leaf's own outputs and hold of the northern
ones then fail (``buf_4``: -0.035 and -0.014 ns). A second turn of clock and data path sizing
gained 0.042 ns more on seventh-4's extraction, and the flow now takes it.

Eighth-4: a clean ``make signoff``
----------------------------------

Eighth-4 is ``make signoff THREADS=8`` on a fresh clone of commit ``56ea9e3`` with an empty
``build/``. Commit ``9e7e5f7`` (the second turn of sizing, a change to the ECO script only) was
pulled into the clone while its chip was in detailed routing, so every stage that the run made
after that point, the chip's ECO among them, is ``9e7e5f7``'s, and the stages before it are the
same files in both commits. The engine was built and signed off again from synthesis:
``SIGNOFF PASS fit_engine`` (28 passed), with its recorded figures unchanged from run fifth-0. The chip's stages up
to the detailed route came out byte for byte the same as seventh-4's (the databases of
placement, clock tree, global and detailed routing compared), so the placement and routing of
the committed flow repeat exactly at eight threads.

The chip's ECO added 86 cells, changed 220 and routed 3,582 nets again, to 0 violations: 38
drivers made larger and 37 buffers for slew and capacitance (35 of them beside macro pins), 10
clock nets split, 11 clock buffers larger for the spread in shift, 33 clock buffer sizes and 6
data path cells for setup, and 17 delay cells for hold in shift and bist. On its extraction
setup went from -0.366 to +0.120 ns before its route and +0.037 ns after it, hold to +0.048 ns,
and no core pin was left over its slew or capacitance limit.

Sign-off of the chip in the clean run (``build/signoff/chinook_acq``) failed only on two pending
rows with nothing left under them, electrical and clocks; with those rows taken out, sign-off
ran again on the same build and gives the figures below (``runs/signoff.csv``):

``SIGNOFF OPEN chinook_acq (not signed off): 29 passed; open: slack; not applicable: frozen, rebuilt, faults, record``

=================================== ============ ============
check                               seventh-4    eighth-4
=================================== ============ ============
setup inside the chip, slow (ns)    -0.301       -0.0008 (1 endpoint)
host link outputs, slow (ns)        -0.045       -0.013 (3 of 20)
hold, worst (ns)                    -0.106       +0.064
slew / capacitance / fanout         16 / 13 / 0  0 / 0 / 0
clock slew, typical (ps)            777          135
core_clk port skew in shift (ns)    1.33         1.13 (early)
routing, LVS, DRC, antennas         clean        clean
IR drop, VDD                        0.72%        0.72%
cell area (um2)                     614,584      616,745
=================================== ============ ============

The setup miss is 0.8 ps at ``u_copy_b.u3_data[0][20]`` from the read data of a histogram macro
of copy B; it came from a path that was +0.04 ns on the ECO's nominal extraction. The host link
is as in eighth-5.

The project's checks in the same run, on the final databases and netlists:

========================== ======== ===================================================
step                       result   figures
========================== ======== ===================================================
scan shift                 pass     8 chains of 860 to 878 flops (2.1%), capture checked
memory BIST, gate level    pass     10,244 cycles, a fault flagged on each of ten macros
workload, gate level       pass     window interval 16.00, record latency 42
four-state                 pass     no control output unknown after reset
flat timing                fail     setup -0.215 ns in func and bist (copy B), -0.005 ns
                                    at spi_miso in shift; hold passes
utilisation                pass     51.95%
chains                     pass     4,639 flops on chains, 45 spare flops off them
routed layers              pass     signal routing on Metal1 to Metal5
every self-test            pass     each check fails on its bad input
========================== ======== ===================================================

``make signoff`` itself ends in error, since two steps fail: the chip's first sign-off run (on
the two emptied pending rows) and flat timing. The whole run took 2 h 48 min at eight threads,
of which the chip's layout took 95 min. Flat timing reads copy B's worst path 0.21 ns worse than
the level and spi_miso 0.026 ns worse. On seventh-4's copy B path, compared cell by cell, the
flat session gave each cell 1 to 3% more delay than the level's sign-off, which is not
explained, and the gap remains open.

The release bars on the same build: ``signoff run --release`` gives ``SIGNOFF PASS fit_engine``
(29 passed) and, for the chip, ``SIGNOFF FAIL chinook_acq (not signed off): 30 passed; failed:
slack``, on the two setup misses. A first release run of the chip read the pending list before
the two emptied rows were removed and failed on those rows too (28 passed; failed: slack,
clocks, electrical).

Seventh pass
============

The seventh pass takes the chip from run sixth-4, whose detailed route stalled in the record
FIFO's block, to a clean route, and puts the ECO stage back into the chip's flow. Every run
starts from a placement that an earlier run made: seventh-1 from sixth-4's (fifth-6's
synthesis to placement), the others from seventh-2's.

Clock nets on the default rule (run seventh-1)
----------------------------------------------

Every clock gate starts a tree of its own, and the tree builder gave each tree's root net a
double-spacing rule: 195 nets at the chip, among them the record FIFO's entry clocks. In
sixth-4, 268 of the detailed router's 293 violations lay in the record FIFO's block, most of
them on those nets. Seventh-1 is sixth-4 again from the same placement, with the same scripts
apart from ``-apply_ndr none`` at the clock tree (setting ``cts_ndr``):

=============================== ============== ==============
                                sixth-4        seventh-1
=============================== ============== ==============
global routing stage, wall time 25 min         9 min
global routing itself           GRT-0183 risk  2 min, no overflow, 5.09 m
stage report, setup / hold      -5.30 / -3.03  -0.80 / -0.21 ns
detailed route, rounds to 0     293 after 10   0 in round 7
after antenna diodes            293 (3 rounds) 2 (3 rounds)
=============================== ============== ==============

The router's rounds in seventh-1 (ten threads)::

    round   0       1       2      3    4  5  6  7
    viol.   24,241  10,041  9,237  238  9  3  3  0

Antenna repair then placed 144 diodes for 94 nets; three rounds after them left 2 Metal2
spacing violations on one net and 11 nets over the antenna ratio. The chip now takes eight
rounds after the diodes and repeats the repair up to three times.

Scan chains filled from the pad-first chains (run seventh-2)
------------------------------------------------------------

``check_chains.py`` failed on sixth-4 because chains 0 to 3 start with an engine and took the
falling-edge flops that lead the stitch order, so in chain 0 an engine's last rising-edge flop
fed ``u_adc_capture.fall_word[5]``. The stitcher now fills the chains that start at a pad first,
so every falling-edge flop sits at the head of chain 4, and the chains behind an engine take
rising-edge flops only. On seventh-2's placed database the script passes (chains of 860 to 878
flops, 2.1% apart, 0 faults). The chip was rebuilt from the scan stage with this change.

Seventh-2's global routing stage stopped in antenna repair with GRT-0229 (an edge's usage
read as 65535, a count below zero) after four rounds of jumpers and diodes. The stage now
routes every net again when that happens and repairs on; in seventh-2 that took three more
rounds and 116 diodes. Its route reached 0 violations in round 7, and after two antenna rounds
(9 diodes, then 1) it ended with none and no net over the antenna ratio.

ECO stage on the chip
---------------------

The ECO stage had stopped in its detailed route with DRT-1010 (non-orthogonal wires) on nets it
had not touched. The cause is the stage's own extraction: ``extract_parasitics`` rewrites each
net's wire in memory as connected paths and drops the router's patches, and the router of this
OpenROAD version reads such a path wrongly where it turns into a pin end with an extension. In
sixth-4, ``net4124`` is stored as separate two-point paths; after the extraction it reads::

    Metal1 (1515840 1144080) ITERM Via1_YY (1515360 1144080) (1515360 1118880)
        (1515020 1118880) (1515020 1118310 ext 0)

and the router joins the last two legs into ``begin=(1515.02, 1118.31) end=(1515.36,
1118.88)``, the reported error. The stage now copies every wire before the extraction and puts
the copies back once the SPEF is written. A second error followed on sixth-4 (DRT-1231, no
access point on the tie nets of two band macros' ``A_WEN`` pins, in the third round); the stage
now destroys the wires of the nets that the log names and routes again. The stage also repairs
slew and capacitance (``repair_design``) ahead of setup sizing and hold repair, holds the cells
that the repairs left alone while the others are legalised, repairs antennas after its route as
the route stage does, and extracts once more at its end.

On seventh-2's routed chip (trial in a copy, four threads) the stage added 20 cells, changed 108
and routed 261 nets again; its route reached 0 violations, and after one antenna round (3 nets)
0 again. Its own extraction, both corners from one nominal extraction:

============================ ========== ==========
seventh-2, flow extraction   before     after
============================ ========== ==========
setup, worst / TNS (ns)      -0.240     -0.044
                             -3.77      -0.27
hold, worst (ns)             -0.022     +0.054
slew / capacitance misses    59 / 36    40 / 31
============================ ========== ==========

Seventh-2 signed off (without the ECO)
--------------------------------------

Seventh-2 went to sealed GDS with the ECO still off and was signed off whole: routing, LVS,
DRC and antennas pass with nothing under their pending rows, which are removed. Its misses were
setup -0.342 ns (29 endpoints, copy B's read data into ``u3_data``), the host link outputs
(-0.081 ns), hold -0.009 ns at one endpoint in shift, slew and capacitance on long nets into
the template stack's channel, clock slew (688 ps at 12 pins in the host clock tree) and
core_clk's port skew in shift (3.62 ns). A new electrical miss appeared: the SPI clock's root
buffer drove sixteen level-4 buffers (fanout limit 8), which the tree builder had left so.

Seventh-3: fanout split and the ECO
-----------------------------------

Seventh-3 is seventh-2's placement with the clock tree stage splitting nets over the fanout
limit (the SPI root: two buffers of eight), then the committed route and the ECO stage on ten
threads. Global routing ended without overflow (5.12 m), its stage report at -1.40 ns setup
and -0.23 ns hold on the routes. The detailed route reached 0 in round 7; antenna repair then
took three rounds (97, 6 and 1 nets, 156 diodes), each routed back to 0, and left none. The ECO added 29
cells (10 repair buffers and 11 hold cells among them), changed 117 and routed 289 nets again,
to 0 violations, then 8 diodes for 5 nets and a route back to 0, in eight minutes:

============================ ========== ==========
seventh-3, flow extraction   before     after
============================ ========== ==========
setup, worst (ns)            +0.070     +0.090
hold, worst (ns)             -0.031     +0.034
slew / capacitance misses    45 / 39    38 / 36
============================ ========== ==========

Sign-off on seventh-3's sealed GDS, the whole run (``SIGNOFF OPEN chinook_acq: 25 passed;
open: bench, coverage, slack, clocks, electrical``):

=================================== ============ ============ ============
check                               sixth-4      seventh-2    seventh-3
=================================== ============ ============ ============
setup inside the chip, slow (ns)    pass         -0.342       +0.068
host link outputs, slow (ns)        -0.029       -0.081       -0.090
hold, worst (ns)                    -0.392       -0.009       -0.024
routing violations / shorts         106 / 24     0            0
LVS                                 13 shorts    clean        clean
DRC markers                         36           0            0
nets over the antenna ratio         9            0            0
slew / capacitance pins, slow       75 / 47      45 / 24      28 / 20
clock slew, typical (ps)            1,427        688          697
core_clk port skew in shift (ns)    3.64         3.62         3.84
=================================== ============ ============ ============

The remaining hold miss is one shift-mode path, ``u_rec_fifo.g_entry[6].entry[2]`` to
``u_out_ddr.hold[2]``, which only shift times (core_clk reaches the host domain through the
host clock mux there), so the ECO's hold repair, which reads the functional constraints, does
not see it. The slew and capacitance misses sit on placement-stage buffers (``place*``) whose
nets run into the template stack's channel round a template macro; the ECO repaired them on the
nominal extraction, and sign-off's slow corner reads 1.12 times that capacitance.

Seventh-4: clock inverters at their root, the ECO's electrical margin
---------------------------------------------------------------------

Seventh-3's core_clk port skew in shift (3.84 ns) and part of its clock slew came from the
host clock's inverter for the DDR launch flops (``u_out_ddr.host_clk_n``): the placer had put it
on a level-4 net of the host clock tree in the middle band, an ``inv_1`` driving 750 um back to
its own tree's first buffer by the east pads, 2.36 ns of slew at slow (seventh-1's extraction).
The clock tree stage now moves an inverter that starts a tree of its own to the root net of the
tree that it inverts, beside its tree's first buffer, as ``inv_4``. In seventh-4 it moved that
inverter to ``host_clock_root`` and the SPI lock-up inverter to ``spi_clock``. The ECO's
electrical repair now works with a 15% margin, since sign-off's slow extraction reads 1.12 times
the nominal capacitance that the stage extracts.

Seventh-4 is seventh-2's placement with the committed flow of this pass (five threads for the
clock tree and global routing, fourteen for the detailed route and the ECO). Its global routing
stage stopped once in antenna repair with GRT-0232 (congested routes after the sizing on
legalised routes), routed every net again and repaired on; the stage ended at -1.50 ns setup
and -0.18 ns hold on the routes (5.13 m). The detailed route reached 0 in round 7, and antenna
repair took three rounds (112, 11 and 2 nets, 166 diodes), leaving one net over the ratio by
the router's check. The ECO added 26 cells before its route (12 repair buffers and 8 hold cells among them),
changed 117 and routed 1,278 nets again, to 0 violations, then 7 diodes for 4 nets and a
route back to 0:

============================ ========== ==========
seventh-4, flow extraction   before     after
============================ ========== ==========
setup, worst / TNS (ns)      -0.366     -0.153
                             -5.46      -0.25
hold, worst (ns)             +0.009     +0.032
slew / capacitance misses    46 / 30    33 / 28
============================ ========== ==========

Sign-off of seventh-4's sealed GDS, the whole run (``SIGNOFF OPEN chinook_acq: 25 passed;
open: bench, coverage, slack, clocks, electrical``), against seventh-3:

=================================== ============ ============
check                               seventh-3    seventh-4
=================================== ============ ============
setup inside the chip, slow (ns)    +0.068       -0.301
host link outputs, slow (ns)        -0.090       -0.045
hold, worst (ns)                    -0.024       -0.106
routing, LVS, DRC, antennas         clean        clean
slew / capacitance pins, slow       28 / 20      16 / 13
fanout                              pass         pass
clock slew, typical (ps)            697          777
core_clk port skew in shift (ns)    3.84         1.33 slow, 0.83 typical, 0.54 fast
IR drop, VDD                        0.74%        0.72%
cell area (um2)                     605,563      614,584
=================================== ============ ============

The inverter's move took core_clk's port skew in shift from 3.84 to 1.33 ns at slow and under
the limit at typical and fast. Setup inside the chip got worse: copy B's histogram update, an
adder chain of about 8 ns from ``u_copy_b.w1_data`` into ``u_copy_b.u3_data``, misses by
0.30 ns at 22 endpoints, where seventh-3 met it with the same placement. The ECO's sizing only
reached -0.153 ns on its own extraction. The shift-mode hold path into ``u_out_ddr.hold[2]``
is the same kind as in seventh-3, and the ECO's hold repair, which reads the functional
constraints, does not time it.

Seventh-4 is the committed result, since it is the one that the committed flow makes. Its
project checks on the final databases: utilisation 51.90% (``check_utilisation.py``), chain
order, routed layers, scan shift and capture (860 to 878 flops), four-state, memory BIST
(10,244 cycles, a fault flagged on each macro) and the workload on the final netlist pass.

Not done or left open
---------------------

- An ECO with buffering in its setup repair was tried on a copy of seventh-4's route (210 cells
  added). Its route after the antenna diodes stopped with DRT-1231 on ``u_hist_b_0``'s
  ``A_WEN`` tie net, and the stage's retry started from 24,772 violations, that is, it routed
  every net again. The trial was stopped for time and its change is not committed. The retry
  after DRT-1231 therefore works but costs a whole route.
- The clock slew misses sit on flops that hang on a level-4 net of the host clock tree in the
  middle band; the clock tree stage does not move them to leaves.
- Flat timing on the final netlists was run and fails (``signoff/pending``).
- A clean ``make signoff`` from an empty build folder was not run.

Third pass
==========

The chip rebuilt from synthesis with the template stack moved against the engines' south edge,
timing repair back at global routing, and more detailed-route rounds. The engine is run
second-2's, unchanged.

Stack trials (run third-1)
--------------------------

Run second-3's sign-off setup miss, -8.28 ns from ``u_rec_fifo`` to ``u_out_ddr``, came from one
net: a 300 um connection in the gap east of the template stack that the router laid 2.5 mm long,
round engine 1, at 0.55 pF behind a ``nor3_1``. The routed DEF held about 40 such nets of 3 to
4.4 mm, most of them between the stack's channel or its gaps and the logic on the stack's other
side. A map of the placed registers by unit showed why: the stack, level with the engines'
middle, split the middle band's logic in two, with ``u_rec_fifo`` in three pieces above, beside
and east of the stack. Global routing had needed 79 rounds to end without overflow, and its
slack report had fallen back to the placement estimate (EST-0005), which hid the detours.

Each trial took run second-3's netlist and the engine's views through the floorplan, placement,
the clock tree and the whole global routing stage with 7 threads. Slack is at the slow corner
on the global routes' parasitics, as the stage reports it.

======== ================================================= ========= ======= ========== =================
trial    template stack                                    wire (m)  GRT     setup (ns) hold (ns)
======== ================================================= ========= ======= ========== =================
second-3 level with the engines' middle                    5.65      12:48   not read   not read
v9n      against the engines' north edge                   5.84      2:51    -6.60      -4.34
v9s      against the engines' south edge                   4.98      1:32    -3.43      -0.98
v9r      v9s, with setup and hold repair on the routes     \-        6:35    -1.69      -0.24
======== ================================================= ========= ======= ========== =================

GRT is the router's own time for the first routing, before repair (minutes:seconds); v9r's is
the whole stage's. All three ended without overflow. v9s's worst setup paths ran from copy B's
read-out to ``u_frame_fifo`` (-3.15 ns on the routes), and its worst hold misses were in copy B
with 0.85 ns of clock skew at the fast corner, both of which the stage's repair takes on. With
the stack against the south edge, the middle band's logic lies in one piece above it, next to
the engines' north pins, and the router no longer takes it round the stack. v9s with repair at
global routing (v9r) is the committed flow.

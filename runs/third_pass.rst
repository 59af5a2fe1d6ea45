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

Chip (run third-2)
------------------

The chip was rebuilt from synthesis with the committed flow and 8 threads; the engine's views
are run second-2's.

====================================== =========================================================
stage                                  result
====================================== =========================================================
placement                              27,423 cells, 484,341 um2; cells plus macros 45.8% of the
                                       core, engines counted by their cells
clock tree                             setup -0.45 ns, hold +0.05 ns (both corners, estimated)
global routing                         4.96 m, no overflow, 1:38 for the first routing
electrical repair on the routes        423 buffers in 339 nets
setup repair on the routes             -2.73 to -1.75 ns (963 to 393 endpoints), 266 buffers,
                                       1,235 cells resized; worst ``u_engine_0/tpl_row[47]``
hold repair on the routes              -0.96 to -0.08 ns (1,216 endpoints at the start), 3
                                       buffers and 17 cells resized; most of the stage's 30
                                       minutes
antennas                               510 diodes and 356 jumpers
====================================== =========================================================

The slack report at the end of the stage fell back to the placement estimate again (EST-0005
after the antenna jumpers): -0.22 ns setup and -0.01 ns hold there.

The detailed route began with 29,526 violations and left 132 after its eight rounds (12,338,
10,985, 1,292, 371, 255, 211 and 159 after the rounds before), at 1 to 5 minutes a round; it
reported 93 antenna nets. The ECO stage is off for the chip, and the final stage and the GDS
followed.

The whole sign-off run in every mode (func, shift, bist), with the decks' extra rules left out
as a release of this size leaves them, reported::

    PASS  lock, design, size, bench (18 of 18), crossings, coverage, placement, grid, gatesim,
          power, parasitics, corners, macros, sdc (32 of 32), ir, mutants
    FAIL  structure: the pending row for three dead buffers is stale; none are left
    OPEN  slack: setup -0.95108 ns (func and bist, slow), u_template.u_tpl_0.u_macro/A_DOUT[47]
          to u_engine_0/tpl_row[47], 12 of 10950 endpoints; output_setup -0.14666 ns, host_clk
          to out_data[15]; output_setup/shift -1.2651 ns to spi_miso; hold/shift/fast
          -0.042079 ns, u_reg_file.ack_toggle to u_spi.u_ack_sync.stage_1
    OPEN  routing: 104 violations (76 shorts to VDD on Metal4, 15 shorts on Metal2, 13 spacing),
          11 shorts between nets, 52 pad nets on TopMetal2
    OPEN  antenna: 93 nets, worst ratio 331.33 against 200
    OPEN  electrical: 110 pins over the slew limit at slow, 21 over the capacitance limit,
          fanout 22 and 19 against 8
    OPEN  clocks: adc_clk port skew 1.0298 ns (0.6), core_clk port skew in shift 3.0593 ns
          (1.2), clock slew 604 ps at the typical corner (150)
    OPEN  constrained: adc_clk to core_clk, 7 scan data pins without a bound
    OPEN  exceptions: 5 of 19 match no path
    OPEN  equiv, rtl: the engines' four scan inputs (lock-up latches); u_hist_update.high_2[15]
          undecided
    OPEN  lvs: 6 shorts, among them VDD with VSS at u_copy_b.g_macros.u_hist_b_2
    OPEN  drc: 12 of 15 rules fail: the global Activ, GatPoly, Metal1 and Metal2 densities and the
          Activ and Metal1 to Metal4 fill coverage in 800 um windows (AFil.g, AFil.g2, GFil.g,
          M1.j, M1Fil.h, M2.j, M2Fil.h, M3Fil.h, M4Fil.h), M2.a and M2.b at 12 places, M5.b at one
    FAIL  levels, goals: pending rows with nothing left under them
    SIGNOFF FAIL chinook_acq (not signed off): 16 passed; failed: structure, levels, goals;
          open: equiv, rtl, routing, antenna, drc, lvs, slack, clocks, electrical, constrained,
          exceptions; not applicable: frozen, rebuilt, faults, record

The three stale rows (structure, levels, goals) have been taken out of ``signoff/pending``; the
run was not repeated after that. DRC took 29 minutes without the extra rules.

Against run second-3, setup went from -8.28 to -0.95 ns, hold from -0.62 to -0.04 ns, routing
violations from 1,385 to 104, slew misses at slow from 709 to 110, and the three dead buffers
are gone. The remaining setup miss is the template row from the macro's outputs to engine 0's
``tpl_row`` pins, which the stack's new place lengthened by about 120 to 280 um; its budget in the
engine's constraints (5.2 ns of macro access and 0.8 ns of wire) assumed the stack level with
the engines' template pins.

On the same final netlists the project's checks gave: scan shift PASS through all eight chip
chains and both engine chains; four-state PASS; chains PASS (4,463 flops, 847 to 848 a chain);
utilisation PASS at 48.02% of the core; flat timing FAIL in all six sessions (setup -2.27 ns in
func and bist on the scan path from ``scan_lockup_6`` into engine 0, which the chip's constraints
cut at the engine's pins and the flat session does not, -1.30 ns in shift at ``spi_miso``; hold
-0.02 ns in func and bist, -0.07 ns in shift). The hand-off views were built.

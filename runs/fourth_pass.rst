Fourth pass
===========

The fourth pass takes run third-2's sign-off misses one by one into the flow, the constraints and
the GDS stage. The engine is run second-2's, unchanged: none of the edits below acts at its level,
so its databases and views were kept.

Causes and fixes
----------------

Template row. Run third-2 missed setup by 0.95 ns from ``u_tpl_0``'s ``A_DOUT[47]`` to
``u_engine_0/tpl_row[47]``. The report showed the macro's clock 2.2 ns behind the engine's::

    clkbuf_leaf_10_core_clk_in/X                      2.4767
    u_template.u_tpl_0.u_clock_gate.u_cell/GCLK       2.9139
    u_template.u_tpl_0.u_macro/A_CLK                  3.1816
    u_template.u_tpl_0.u_macro/A_DOUT[47]             8.7258
    u_engine_0/clk (capture, next cycle)              9.4422

The engines take their clock from a tap on the tree's root, 1.5 ns ahead of the leaves, since
their own trees add about 1.6 ns. The template macros' clock gates now take the same kind of tap
(``early_clock_pins``), which moves the macros' clock about 1.5 ns earlier.

Inverted clock. An inverter from Yosys drove the 21 falling-edge flops of ``u_adc_capture``
straight from a leaf, at 0.96 ns of slew and 1 ns after the port's rising-edge flops (adc_clk port
skew 1.03 ns, fanout 22). The tree builder does not go past it. After the tree, the flow moves such
an inverter to its tree's root net and puts its flops behind buffers in groups of eight.

test_mode. Its pad's net reached 81 test muxes and clock gates unbuffered (6.44 ns of slew),
because its case analysis makes the repair skip it. The global placement stage lifts the case
analysis for its repair.

Host link at placement. The placed check read -0.905 ns on the link outputs, against the
-0.43 ns that placed timing must reach, while sign-off read -0.147 ns. The host clock mux drove
all 84 host_clk flops until the tree was built (2.25 ns), and the one select buffer drove 19
selects along the whole east row, so the far bits' edge muxes saw slow edges (0.76 ns against
0.32 ns for out_clk). The flops now sit behind a root buffer beside the mux, and the selects
behind three leaf buffers, which also takes the select net within the fanout limit of 8.

Shift. ``spi_miso`` missed the tester's strobe by 1.27 ns behind two ``buf_2`` cells. The shift
mode's session after the tree now repairs setup as well as hold.

Scan into the engines. Equivalence and RTL checks failed on the engines' four scan inputs, since
each chain reached an engine through a lock-up latch where the RTL has the ADC pad. Chains 0 to
3 now start with the engine, whose scan inputs stay on the pads, and the chip's flops follow its
scan output. Timing-driven placement had put buffers behind the pads, so the engine is found
through them.

Constraints. Five exceptions matched no path at sign-off. The host link's edge-select multicycle
and false paths named the clock ``host_clk``, where the timer starts these paths at the
``host_clk`` port, so they now name the port (18 endpoints each). The out_clk maximum delay could
name no path at all, since the port is where out_clk is generated, and its two flops have
constant inputs, so it was removed. The scan inputs from the ADC pins into the first flops and the
engines' scan inputs keep a bound of one adc_clk period instead of a false path, which sign-off's
crossing check wanted. On run third-2's outputs, ``signoff run --only
timing,exceptions,crossings,constrained`` then gave 0 of 19 exceptions without a path and every
crossing bounded; the host link slack was unchanged (-0.14666 ns setup, +0.0389 ns hold).

Fill. The kit platform's metal fill left the global Activ, GatPoly, Metal1 and Metal2 densities and
the windowed coverage of Activ and Metal1 to Metal4 under their minimums. ``flow/fill.py`` adds
Activ under GatPoly squares outside the cells, and Metal1 to Metal5 squares and pieces between the
wires, everywhere but over the macros, engines and pads. On run third-2's merged GDS, sealed and
filled by the GDS stage's steps, ``signoff run --only drc`` went from 61 markers to 13, the 13 being
the routing's own width and space markers:

=================================== ============== ===============
rule                                third-2        third-2, filled
=================================== ============== ===============
Activ global (35 to 55%)            30.42%         37.50%
GatPoly global (at least 15%)       10.84%         19.23%
Metal1 global (35 to 60%)           29.35%         47.15%
Metal2 global (35 to 60%)           23.70%         37.18%
Metal1 to Metal4 in 800 um windows  42 markers     none
=================================== ============== ===============

The fill takes about 5 minutes and 1.1 GB. The GDS stage also passed the die's width and height to
the kit's seal ring script the wrong way round, which drew the ring 2,960 wide and 2,965 tall.

Runs
----

Run fourth-1 was the chip from synthesis with all of the above and, in addition, taps for the test
clock muxes' core_clk inputs, meant for the shift mode's core_clk port skew (3.06 ns in run
third-2). In shift that put the other domains' flops ahead of the core_clk flops, and hold
repair in shift added 672 delay cells for 845 endpoints. Some sat on functional paths: at global
routing ``u_copy_b.ro_pair[4]`` missed setup by 2.51 ns with four ``dlygate4sd3`` cells (3 ns) in
its path. The mux taps were dropped and the run was stopped in detailed routing. An earlier try
of the same run had stopped in global routing with GRT-0267 after the repair's rebuffer chains
were removed; those nets are now routed again at once.

Run fourth-2 is the committed flow from synthesis, with one addition: routing blockages on Metal4
over every SRAM, against run third-2's three nets that the detailed router laid over the band
macros (76 shorts to the macros' supply pins and vias, and VDD with VSS in LVS).

====================== ===================================================================
stage                  result
====================== ===================================================================
placement, per mode    setup -0.297 ns (func, bist: host_clk to out_data[12]), +2.655 ns
                       (shift); in run third-2 -0.905 ns
clock tree             setup -0.12 ns, hold +0.05 ns; shift +0.06 / +0.10 ns, bist +0.03 /
                       +0.05 ns (placement estimates)
global routing         4.95 m, no overflow; setup repair -2.325 to -0.992 ns; the stage's
                       report after hold repair -1.37 ns setup, -0.40 ns hold
detailed routing       405 violations after ten rounds, 372 of them shorts on Metal4
====================== ===================================================================

The Metal4 shorts did not fall from round to round, so the run was stopped. Run fourth-3 took
fourth-2's database after the clock tree and left a 5 um strip along each SRAM's pin edge open;
its detailed route stood at 418 violations after 13 of its 16 rounds, 388 of them shorts on
Metal4, and the rounds had grown to 20 to 30 minutes, so it was stopped there. In fourth-3's
database after global routing, 5,152 of the SRAM grids' via4 cuts lie inside such a blockage;
whether they are what the router counts as shorts was not established. The blockages are not in
the committed flow.

Not run
-------

The committed flow, without the blockages, was not routed this pass, so there is no whole sign-off
run of it. The chip's sign-off figures in the README remain run third-2's. The fill and the
constraint changes were checked on run third-2's outputs only, and LVS was not run on a filled
GDS.

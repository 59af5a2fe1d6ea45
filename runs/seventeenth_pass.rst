Seventeenth pass
================

Release 1.2.2: release 1.2.1's function with three faults of its layout mended, faults that the
chip's sign-off does not show, since it reads each engine inside the chip as a checked black box
and, on a design of this size, leaves out the kit's extra and recommended rules:

* Antennas at the macros' edges. The kit's antenna rule, read on the GDS with the metal and the
  gates inside the engines and SRAMs, was broken on nets into the engines' and SRAMs' inputs:
  where a route reaches a macro pin from a higher layer, the metal on the pin's side meets the
  gate inside the macro before any diffusion does. The router's check reads the macros'
  abstracts, which give that metal and those gates incompletely (the SRAMs) or not at all (the
  engine), and the diodes that the flow had put on the engines' nets stood beside the chip's
  cell at the far end, where they protect nothing at the pin.
* TM2Fil.c at the engines. The engine's own fill reached TopMetal2, which belongs to the chip,
  whose TopMetal2 straps cross the engines; the fill lay within 3 um of the straps.
* TM2.bR on the core ring. The two 10 um rings stood 4 um apart; the kit asks 5 um beside a
  TopMetal2 line wider than 5 um over a run of more than 50 um.

The specification's section Antennas and fill at the macros gives the rules as they now stand,
and its section Floorplan the ring.

What changed
------------

* ``flow/global_route.tcl``: an antenna diode beside each input pin of an engine or SRAM, at the
  macro's edge nearest the pin, and one beside each cell that a macro's output drives, in place
  of the diodes beside the chip's cells on the engines' nets. Legalization takes each diode to
  the nearest free site outside the macros' 20 um halo.
* ``flow/global_route.tcl``: on the chip, the rebuffer chains that the setup repair leaves are
  taken out with no incremental window open, and every net is routed again in full (below).
  The engine keeps its incremental route, so its layout does not change.
* ``flow/final.tcl``: the engine keeps no TopMetal2 fill; the chip no longer takes its own
  fill out over the engines, so its fill covers TopMetal2 there as elsewhere.
* ``flow/chinook_acq/settings.tcl``: the core rings stand 5 um apart (4 um before). The ring
  takes 30 um of the 40 um between the pads and the core.
* ``eco/release_1_2_1.tcl``: the net that carries the BIST start condition to the start pulse
  flop's ``D`` is read from the database. Its name is given by the base's hold repair and
  changes when the base is laid out again (``net21696`` in release 1.2.1).
* Two checks of the project that read the chip's final GDS flat, both in ``make signoff``, run
  beside sign-off, and each with a self-test on drawn faults, which CI runs too:

  - ``scripts/check_antenna_gds.py``: a copy of the kit's antenna deck, written at run time,
    in which a diode counts for a layer only once the metal up to that layer joins it; a ratio
    of up to 220 stands, any other marker fails. Its self-test draws an inverter with a Metal2
    plate on its input, bare, with a diode joined on Metal1, and with the diode joined only
    through Metal3, and must see the first and third fail and the second pass.
  - ``scripts/flat_drc.py``: the kit's ``run_drc.py`` (main deck with its recommended rules,
    and the extra rules; density left to sign-off) on windows cut from the GDS: both engines,
    the ring on each side, the template stack and one histogram SRAM, each with its
    surroundings. A marker within 2 um of a window's edge, where the cut makes shapes end, is
    listed apart. Its self-test draws a TM2.bR and a TM2Fil.c fault and must see both.

* ``Makefile`` and ``flow/eco.tcl``: the ECO stage's answer to DRT-1231 (below). The router
  keeps its own copy of the design from one ``detailed_route`` to the next in a session, so a
  route that stopped is not run again in the same session: the stage lists the pins in
  ``eco_access_pins.txt`` beside its checkpoints and stops, and the Makefile starts it again,
  up to three sessions; each route of a new session first takes the wires off every net with a
  pin of that macro within 40 um of a listed pin. A new detailed route clears the list.

Runs
----

The runs are ``make all THREADS=12`` in one tree, each remaking only the stages whose inputs'
content had changed. In seventeenth-5, ``make`` found the engine and every chip stage up to the
detailed route up to date, so those were made from the same file content as the commit that
records this pass; seventeenth-3's ECO stage ran the ECO script before its DRT-1231 change.

* seventeenth-1 and seventeenth-2: the engine was laid out again and its sign-off passes
  (``signoff run`` of the engine on that build: ``SIGNOFF PASS fit_engine: 29 passed``, setup
  +0.313 ns, hold +0.062 ns, as release 1.1's engine). The chip's global routing stage stopped
  in both with GRT-0228 (a routing unit's usage at the router's limit of 65,534) while it took
  out the rebuffer chains with an incremental window open; it now takes them out with no window
  open and routes every net again.
* seventeenth-3: the chip's global routing stage put 3,602 diodes beside macro input pins and
  922 beside gates that macros drive, ended with the two units of overflow at ``u_hist_b_2``'s
  ``A_BIST_BM[0]`` tie net that earlier releases also passed on, and read setup -0.78 ns and
  hold -0.95 ns on its own estimate (the ECO stage repairs both on the extraction). The
  detailed route reached 0 violations; its three rounds of antenna repair added 424, 44 and 6
  diodes and ended with 14 violations at the north-east corner of the template macro
  ``u_tpl_0`` (1,772 to 1,790 um, 1,302 to 1,317 um: shorts on Metal3 to Metal5 and one with the
  macro's own Metal3) and three nets over the antenna ratio (``u_out_ddr.g_pad[2].u_edge_mux.clk_0``,
  ``net18807``, ``net15022``). The ECO stage added 200 cells, changed 218 and routed 638 nets
  again; its route stopped in its third iteration with DRT-1231 at ``u_hist_b_0``'s
  ``A_BIST_ADDR[5]``, and three retries in the same session each counted the 1,945 markers of
  the stopped route on top of their own and stopped at another BIST pin of that macro.
* trial seventeenth-4, on a copy of seventeenth-3's build: the final stage on the detailed route
  as it stood, without the ECO stage, and the GDS made as the Makefile makes it. The final
  stage's picture of it, rendered by ``flow/layout_image.py`` from that DEF, is
  ``runs/chinook_acq_seventeenth_trial.png``. On that GDS:

  - ``scripts/flat_drc.py``: no marker in the windows of both engines, the ring on all four sides
    and the histogram SRAM ``u_hist_a_0``; TM2.bR and TM2Fil.c are gone. The template window
    fails with 2,048 markers of ``metal1_pin_Offgrid`` on Metal1 pin shapes inside the kit's
    template SRAMs (cell ``RM_IHPSG13_1P_BLDRV``, drawn on a 1 nm grid); the kit's
    ``run_drc.py`` with the same options on the kit's GDS of ``RM_IHPSG13_1P_64x64_c2_bm_bist``
    alone gives 1,024 of them. Markers within 2 um of a window's cut are listed apart, as the
    check does.
  - ``scripts/check_antenna_gds.py`` (about 80 minutes): 14 gate markers over 200, 8 of them at
    most 220, which stand, and 6 that fail, on the same three nets that the route stage's own
    antenna check leaves: 477.7 on Metal3 at ``u_out_ddr.rise_q[5]``, 291.3 on Metal2 at
    ``_16288_`` and 268.9 on Metal2 at the edge mux of ``out_data`` bit 2; all six lie in
    standard cells, none at an engine or SRAM pin.

* seventeenth-5: the ECO stage with the new DRT-1231 rule, its first session starting from the
  pin at which seventeenth-3's first route stopped (written into ``eco_access_pins.txt`` by
  hand, as the stage would have). It added the same 200 cells and routed 674 nets again: the
  ECO's own 638 and 36 more of the 44 nets with a pin of the macro within 40 um of the listed
  pin. Its route passed the iteration where seventeenth-3's stopped.
  The route did not converge: 9,883 violations after its first iteration, 402 after the
  fourth, 224 after the seventh and 216 after the tenth; the eleventh had run for over 20
  minutes on one worker, at 177, when the run was stopped by hand, about 75 minutes into the
  stage.
* trial seventeenth-6: the same ECO session in a copy of the build, with a DRC report written
  after each iteration of the route (``-drc_report_iter_step 1``), stopped with seventeenth-5.
  It gave the same counts up to its seventh iteration. Of the 224 markers then, 126 lie within
  about 30 um of the east end of the template macro ``u_tpl_0`` (1,760 to 1,830 um, 1,200 to
  1,360 um) and 96 of its west end, from the bottom edge that carries its pins to above its
  top: shorts and spacing on Metal2 (110) and Metal3 to Metal5, among them the level-5 clock
  net ``clknet_5_16_0_core_clk_in_regs`` (41), the clock gate enable of ``u_tpl_0`` and the
  macro's own obstruction (13). The macro's 342 signal pins run along its bottom edge to within
  3.5 um of each end, 24 of them within 30 um of an end, and 32 macro diodes stand near the
  ends; the channels between the ends and the engines' halos hold 336 (east) and 325 (west)
  cells in 75 um, and 33 and 14 cells stand within 25 um of the macro's ends.

Open
----

* Release 1.2.2 has no final database, GDS, metal-only ECO or sign-off: the ECO stage's route on
  the new base does not converge (216 violations after ten iterations, at the two ends of
  ``u_tpl_0``). Release 1.2.1 stays the signed-off release with the faults that the README
  lists under Known issues.
* The new base crowds the routing at the two ends of ``u_tpl_0``: the route stage leaves 14
  violations at its east end, and the ECO's route does not converge there. No change to the
  placement there has been tried.
* ``check_antenna_gds.py`` and ``flat_drc.py`` have run on trial seventeenth-4's GDS only, not on
  a final GDS; their runs in ``make signoff`` (``scripts/signoff_all.sh``) have not been made.
* ``flat_drc.py`` fails on the kit's own template SRAM cells (``metal1_pin_Offgrid``), in every
  release; that is listed, not waived.
* The core utilisation has been read only before the ECO stage: ``check_utilisation.py`` on
  seventeenth-3's routed database gives 51.65% (34,710 chip cells, 0.6034 mm2), against the
  specification's 52% and release 1.2.1's 51.20%; the ECO stage adds cells to it.

Chinook-ACQ integration notes
=============================

Chinook-ACQ is a 72-pad QFN chip in IHP SG13G2 with 3.3 V I/O. The ADC sits on the west side
of the board and the host FPGA on the east, and the chip's pads follow that. ADC data and its
clock enter on the west side, the 16-bit DDR host link leaves on the east side, the core
clock, reset, test controls and interrupt are on the north side and SPI is on the south side.
What the pins do and their timing are defined in the interface specification.

Pin map
-------

The die is 2,802 um wide and 2,922 um tall. The north and south pads sit in groups, 80 um apart within a group,
and the west and east pads are spread over their sides at 86 to 109 um, each with a
70 um by 70 um bond pad on its outer side, and each supply pad has a 10 um filler on either side. The west and
east sides are read from south to north, and the north and south sides from west to east. A signal pad
takes its output stage from IOVDD and IOVSS and its core side from VDD and VSS. In scan, ``adc_data[7:0]``
carry the chains' inputs and ``out_data[7:0]`` their outputs. The hand-off pin map
(``chinook_acq_pins.csv``) also gives the instance and the centre of every pad.

The table below is generated from the final database by ``scripts/pin_map.py --doc``.

===== ===== ================ =================== ========= ===== ==========
side  order signal           cell                direction drive supply
===== ===== ================ =================== ========= ===== ==========
west  1     ``adc_marker``   sg13g2_IOPadIn      input     -     IOVDD, VDD
west  2     ``adc_data[0]``  sg13g2_IOPadIn      input     -     IOVDD, VDD
west  3     ``adc_data[1]``  sg13g2_IOPadIn      input     -     IOVDD, VDD
west  4     ``adc_data[2]``  sg13g2_IOPadIn      input     -     IOVDD, VDD
west  5     ``adc_data[3]``  sg13g2_IOPadIn      input     -     IOVDD, VDD
west  6     IOVDD            sg13g2_IOPadIOVdd   supply    -     IOVDD
west  7     IOVSS            sg13g2_IOPadIOVss   supply    -     IOVSS
west  8     ``adc_data[4]``  sg13g2_IOPadIn      input     -     IOVDD, VDD
west  9     ``adc_data[5]``  sg13g2_IOPadIn      input     -     IOVDD, VDD
west  10    ``adc_data[6]``  sg13g2_IOPadIn      input     -     IOVDD, VDD
west  11    ``adc_data[7]``  sg13g2_IOPadIn      input     -     IOVDD, VDD
west  12    ``adc_data[8]``  sg13g2_IOPadIn      input     -     IOVDD, VDD
west  13    ``adc_data[9]``  sg13g2_IOPadIn      input     -     IOVDD, VDD
west  14    ``adc_clk``      sg13g2_IOPadIn      input     -     IOVDD, VDD
west  15    ``adc_data[10]`` sg13g2_IOPadIn      input     -     IOVDD, VDD
west  16    ``adc_data[11]`` sg13g2_IOPadIn      input     -     IOVDD, VDD
west  17    ``adc_data[12]`` sg13g2_IOPadIn      input     -     IOVDD, VDD
west  18    ``adc_data[13]`` sg13g2_IOPadIn      input     -     IOVDD, VDD
west  19    ``adc_data[14]`` sg13g2_IOPadIn      input     -     IOVDD, VDD
west  20    ``adc_data[15]`` sg13g2_IOPadIn      input     -     IOVDD, VDD
west  21    IOVSS            sg13g2_IOPadIOVss   supply    -     IOVSS
west  22    IOVDD            sg13g2_IOPadIOVdd   supply    -     IOVDD
west  23    ``adc_data[16]`` sg13g2_IOPadIn      input     -     IOVDD, VDD
west  24    ``adc_data[17]`` sg13g2_IOPadIn      input     -     IOVDD, VDD
west  25    ``adc_data[18]`` sg13g2_IOPadIn      input     -     IOVDD, VDD
west  26    ``adc_data[19]`` sg13g2_IOPadIn      input     -     IOVDD, VDD
east  1     ``host_ready``   sg13g2_IOPadIn      input     -     IOVDD, VDD
east  2     ``out_data[0]``  sg13g2_IOPadOut30mA output    30 mA IOVDD, VDD
east  3     ``out_data[1]``  sg13g2_IOPadOut30mA output    30 mA IOVDD, VDD
east  4     ``out_data[2]``  sg13g2_IOPadOut30mA output    30 mA IOVDD, VDD
east  5     IOVDD            sg13g2_IOPadIOVdd   supply    -     IOVDD
east  6     IOVSS            sg13g2_IOPadIOVss   supply    -     IOVSS
east  7     ``out_data[3]``  sg13g2_IOPadOut30mA output    30 mA IOVDD, VDD
east  8     ``out_data[4]``  sg13g2_IOPadOut30mA output    30 mA IOVDD, VDD
east  9     ``out_data[5]``  sg13g2_IOPadOut30mA output    30 mA IOVDD, VDD
east  10    ``out_data[6]``  sg13g2_IOPadOut30mA output    30 mA IOVDD, VDD
east  11    ``out_data[7]``  sg13g2_IOPadOut30mA output    30 mA IOVDD, VDD
east  12    ``host_clk``     sg13g2_IOPadIn      input     -     IOVDD, VDD
east  13    ``out_clk``      sg13g2_IOPadOut30mA output    30 mA IOVDD, VDD
east  14    ``out_valid``    sg13g2_IOPadOut30mA output    30 mA IOVDD, VDD
east  15    ``out_data[8]``  sg13g2_IOPadOut30mA output    30 mA IOVDD, VDD
east  16    ``out_data[9]``  sg13g2_IOPadOut30mA output    30 mA IOVDD, VDD
east  17    ``out_data[10]`` sg13g2_IOPadOut30mA output    30 mA IOVDD, VDD
east  18    ``out_data[11]`` sg13g2_IOPadOut30mA output    30 mA IOVDD, VDD
east  19    ``out_data[12]`` sg13g2_IOPadOut30mA output    30 mA IOVDD, VDD
east  20    IOVSS            sg13g2_IOPadIOVss   supply    -     IOVSS
east  21    IOVDD            sg13g2_IOPadIOVdd   supply    -     IOVDD
east  22    ``out_data[13]`` sg13g2_IOPadOut30mA output    30 mA IOVDD, VDD
east  23    ``out_data[14]`` sg13g2_IOPadOut30mA output    30 mA IOVDD, VDD
east  24    ``out_data[15]`` sg13g2_IOPadOut30mA output    30 mA IOVDD, VDD
east  25    ``out_frame``    sg13g2_IOPadOut30mA output    30 mA IOVDD, VDD
north 1     VDD              sg13g2_IOPadVdd     supply    -     VDD
north 2     VSS              sg13g2_IOPadVss     supply    -     VSS
north 3     ``rst_n``        sg13g2_IOPadIn      input     -     IOVDD, VDD
north 4     ``test_mode``    sg13g2_IOPadIn      input     -     IOVDD, VDD
north 5     ``core_clk``     sg13g2_IOPadIn      input     -     IOVDD, VDD
north 6     VDD              sg13g2_IOPadVdd     supply    -     VDD
north 7     VSS              sg13g2_IOPadVss     supply    -     VSS
north 8     ``scan_en``      sg13g2_IOPadIn      input     -     IOVDD, VDD
north 9     ``irq``          sg13g2_IOPadOut16mA output    16 mA IOVDD, VDD
north 10    VDD              sg13g2_IOPadVdd     supply    -     VDD
north 11    VSS              sg13g2_IOPadVss     supply    -     VSS
south 1     VDD              sg13g2_IOPadVdd     supply    -     VDD
south 2     VSS              sg13g2_IOPadVss     supply    -     VSS
south 3     ``spi_cs_n``     sg13g2_IOPadIn      input     -     IOVDD, VDD
south 4     ``spi_sclk``     sg13g2_IOPadIn      input     -     IOVDD, VDD
south 5     VDD              sg13g2_IOPadVdd     supply    -     VDD
south 6     VSS              sg13g2_IOPadVss     supply    -     VSS
south 7     ``spi_mosi``     sg13g2_IOPadIn      input     -     IOVDD, VDD
south 8     ``spi_miso``     sg13g2_IOPadOut30mA output    30 mA IOVDD, VDD
south 9     VDD              sg13g2_IOPadVdd     supply    -     VDD
south 10    VSS              sg13g2_IOPadVss     supply    -     VSS
===== ===== ================ =================== ========= ===== ==========

===== =========== =========== =====
side  signal pads supply pads total
===== =========== =========== =====
west  22          4           26
east  21          4           25
north 5           6           11
south 4           6           10
chip  52          20          72
===== =========== =========== =====

``adc_clk`` sits in the middle of the ADC data pads and ``out_clk`` in the middle of the output data pads,
with ``host_clk`` beside it, so that the hand-balanced host_clk tree to the launch flops at the east pads
starts from the middle of the side. The east row is one pad shorter than the west row, and its spare length
goes to its ends. On the north and south sides the supply pairs sit near the two ends and the
middle of the side. ``core_clk`` sits just west of the middle pair, above the gap between the two macros
of the north band, and the SPI pads sit on either side of the middle pair of the south side.

Supplies
--------

===== ======= ============== ================ =============================================
net   nominal timed from     pads             feeds
===== ======= ============== ================ =============================================
VDD   1.2 V   1.08 to 1.32 V 3 north, 3 south core ring and grid, core rail of the pad ring
VSS   0 V                    3 north, 3 south as VDD
IOVDD 3.3 V   3.0 to 3.6 V   2 west, 2 east   I/O rail of the pad ring
IOVSS 0 V                    2 west, 2 east   as IOVDD
===== ======= ============== ================ =============================================

Timing is checked at the slow corner (1.08 V, 3.0 V, 125 C) and the fast corner (1.32 V and
3.6 V at -40 C). The pad ring carries IOVDD and IOVSS all the way round, so ``irq`` and
``spi_miso`` take their I/O current from the west and east supply pads. ``rst_n`` must be held
low until both supplies and ``core_clk`` are stable.

Pad types and board loads
-------------------------

Every input uses sg13g2_IOPadIn. The 19 east outputs use sg13g2_IOPadOut30mA, each with its
flop pair and mux at the pad. Into 10 pF this pad takes about 4.1 ns rising and 3.9 ns falling
at the slow corner, and ``out_clk`` takes the same path as its data, with one buffer more in
front of its edge mux select. The ±1.0 ns alignment is met with +0.091 ns of setup and +0.025 ns
of hold at the slow corner in run tenth-2 (+0.21 and +0.19 ns at typical, +0.31 and +0.30 ns at
fast). Both checks meet the same asymmetry from opposite sides: the pads' rise and fall delays
differ by about 0.7 ns, and the 5% OCV acts on the whole clock path, since the timer gives no
credit for a path where the clock is data. The buffer moves ``out_clk`` about 0.1 ns later than
its data, from -0.005 ns of setup and +0.143 ns of hold in run ninth-5. The board traces of
``out_clk`` and the other east outputs should be matched in length so that the alignment holds at the FPGA too. ``irq`` uses
sg13g2_IOPadOut16mA, whose delay tables reach 15 pF, so a 10 pF load lies well inside them.
``spi_miso`` uses the 30 mA pad, because in scan shift it leaves on the falling core_clk edge
and the 16 mA pad's 5.2 ns into 10 pF missed the tester's strobe by 0.8 ns. In shift the SPI's
registers take core_clk through a delay cell, which keeps their clock within core_clk's spread,
and spi_miso then meets the strobe by 0.030 ns at slow (run tenth-2), so the tester's strobe
must not come earlier than the interface specification gives. The 4 mA pad's
tables end at 10 pF, where its edges already take 14 ns.

The constraints assume a board that drives each input from a mid-size buffer (modelled as
sg13g2_buf_4) and loads each output with 10 pF. The kit's Liberty limits the pad pins to less
than 10 pF (2.6 pF for the 30 mA pad), so sign-off holds the board load to the range of each
pad's delay tables instead. A board with heavier loads or weaker drivers needs the timing
rechecked. ``spi_miso`` is driven during every SPI frame and is not released while CS_N is
high, so the chip must be the only device on its SPI bus.

Mode entry
----------

=========== ============= ================== ============== ===============================================
mode        ``test_mode`` ``scan_en``        ``core_clk``   entered by
=========== ============= ================== ============== ===============================================
functional  0             0                  117.5 MHz      ``rst_n`` pulse, then SPI set-up
memory BIST 0             0                  117.5 MHz      ``BIST_CTRL.START`` over SPI in functional mode
scan        1             1 shift, 0 capture 25 MHz at most ``test_mode`` raised while ``rst_n`` is low
=========== ============= ================== ============== ===============================================

``test_mode`` may change only while ``rst_n`` is low. In the functional mode ``test_mode`` and
``scan_en`` are tied low on the board. A functional start goes as follows:

1. Power up with ``rst_n``, ``test_mode`` and ``scan_en`` low, and start ``core_clk``,
   ``adc_clk`` and ``host_clk``.
2. Hold ``rst_n`` low for at least 100 ns, then release it. The first SPI frame may start
   100 ns later.
3. Read ``STATUS`` until ``CLEAR_DONE`` is set, about 520 core cycles (4.4 us) after reset.
4. Load all 64 template rows, because the template macros hold undefined data after reset.
5. Set the thresholds and ``FRAME_LEN``, let the baseline settle with ``CTRL.ACQ_EN`` low, and
   then set ``CTRL.ACQ_EN``.

The host can read ``REVISION`` (command 0x9A00) to tell the releases apart. It reads 0x00000102
on releases 1.2 and 1.2.1 and 0 on earlier ones. Release 1.2 also adds ``IRQ_STATUS.WIN_DROP`` (bit 3),
which sets on every window dropped at dispatch, and ``IRQ_MASK`` bit 3, which puts it on
``irq`` and is 0 after reset. A host written for release 1.1 writes 0 to ``IRQ_MASK`` bits
31:3 and looks only at bits 2:0 of ``IRQ_STATUS``.

Running BIST over SPI
---------------------

An SPI command word has bit 15 set for a read and the word address in bits 14:8. A write frame
is 48 SCLK cycles (4.8 us at 10 MHz) and a read frame 56. The register map is in the interface
specification. A BIST run goes as follows:

==== ==================== ======= ========== ==============================================
step frame                command data       note
==== ==================== ======= ========== ==============================================
1    write ``CTRL``       0x0100  0x00000000 acquisition off, with ``CLEAR_DONE`` set and ``READOUT_BUSY`` low
2    write ``IRQ_MASK``   0x0400  0x00000002 optional, ``irq`` rises at the end
3    write ``BIST_CTRL``  0x1C00  0x00000001 start
4    read ``BIST_STATUS`` 0x9D00             repeat until bit 16 (DONE) is set, about 87 us
5    read ``BIST_CYCLES`` 0x9E00             about 10,245, at most 12,000
6    write ``IRQ_STATUS`` 0x0300  0x00000002 clears the BIST interrupt
==== ==================== ======= ========== ==============================================

Bits 9:0 of ``BIST_STATUS`` must read 0. A set bit marks a failing macro. Bits 0 to 3 are
``u_hist_a_0`` to ``u_hist_a_3`` (copy A), bits 4 to 7 ``u_hist_b_0`` to ``u_hist_b_3`` (copy
B), bit 8 ``u_tpl_0`` and bit 9 ``u_tpl_1``. After BIST both histogram copies and the template
macros hold zeros, so the templates must be loaded again before acquisition.

To check the BIST itself, write 0x3FF to ``BIST_FAULT`` (command 0x1F00), run BIST as above
and expect ``FAIL`` to read 0x3FF. Then write 0 to ``BIST_FAULT`` and run it again.

Scan
----

The chip has eight scan chains, balanced within 10% of each other. Chain k (k = 0 to 7) enters
on ``adc_data[k]`` and leaves on ``out_data[k]``. In test mode the clock muxes put
``core_clk`` on every clock domain, the clock gates are open, and ``rst_n`` drives the resets
directly without their synchronisers. The pin timing of shift is in the interface
specification. A scan test goes as follows:

1. With ``rst_n`` low, raise ``test_mode``. Hold ``adc_clk``, ``host_clk`` and ``spi_sclk``
   still, since they are not used.
2. Raise ``rst_n``, so that the flops can shift.
3. Shift with ``scan_en`` high and ``core_clk`` at 25 MHz or less.
4. Capture with ``scan_en`` low for one ``core_clk`` cycle, then shift the result out.
5. To leave scan, pull ``rst_n`` low, lower ``test_mode`` and start functional mode as above.

Chains 0 to 3 start with one of an engine's two chains, so that the engines' scan inputs come
straight from ``adc_data[3:0]`` as in the RTL. After that, each chain runs its falling-edge
flops and then its rising-edge flops. A lock-up latch sits only where a chain passes between
clock trees whose flops capture on the same edge, an engine's output counting as a tree of its
own. A falling-edge flop at a chain's head, or right after an engine, takes its bit on the
falling edge of the cycle in which it was applied, so a chain's length in shift cycles can be
one less than its flops. The tester's patterns use the lengths in
cycles, which ``scripts/scan_shift.py`` prints for each chain (846 to 848 in run first-6).

Scan is meant for the tester. On a board, the ADC must not drive ``adc_data[7:0]`` while
``test_mode`` is high, and the host must ignore the east outputs. ``out_data[15:8]``,
``out_clk``, ``out_valid`` and ``out_frame`` carry no defined value in test mode. The SRAM
macros are not on the chains and are covered by BIST.

Spare cells
-----------

Both levels carry spare cells for later metal-only changes. They are added right after global
placement, once the scan chains are stitched, and the detailed placer legalises them with the
rest of the logic. A cluster of six spares and two tie cells is repeated on a grid over the core
rows, clear of the macros, their 20 um halos, the placement blockages and the pad ring. The
number of clusters is 1% of the level's standard cells divided by six, so there are about as
many spares as 1% of the cells.

================ =========== ============================================================
cell             per cluster connections
================ =========== ============================================================
sg13g2_inv_2     2           input tied low, output open, dont_touch
sg13g2_nand2_2   1           inputs tied low, output open, dont_touch
sg13g2_nor2_2    1           inputs tied low, output open, dont_touch
sg13g2_mux2_1    1           inputs tied low, output open, dont_touch
sg13g2_sdfrbpq_1 1           D, SCD, SCE and RESET_B tied low, CLK on the level's clock
sg13g2_tielo     2           each drives at most 8 spare inputs (Liberty's fanout limit)
================ =========== ============================================================

======================= ======== ====== ==========
level                   clusters spares tie cells
======================= ======== ====== ==========
fit_engine (each)       35       210    70
chinook_acq, 1.0        45       270    130
chinook_acq, 1.1        40       240    114
======================= ======== ====== ==========

The figures come from the final engine (runs fifth-0, eighth-4, ninth-5 and tenth-2) and the
chip's final database in runs eighth-4, ninth-5 and tenth-2 (release 1.0) and fourteenth-3
(release 1.1, whose smaller core holds fewer cells and so fewer clusters), where the spare flops
that moved to clock tree leaves have tie cells of their own. The spares
take 4,636 um2 in each engine and about 6,300 um2 at the chip, and they are counted in
utilisation.

Every spare is named ``spare_C_N``, where C is the cluster and N the cell's place in the cluster
(0 and 1 are the inverters, 5 the flop). The cluster's tie cells are ``spare_C_tie_T`` and
drive the nets ``spare_C_low_T``. The spare flops are held in reset, so their output stays at 0.
Their clock pin is on the level's clock (``clk`` in the engine, the engines' clock net at the
chip), because a tied clock pin reads as an unclocked register and stops the flow's constraint
check. They are therefore leaves of the clock tree, and they are the only flops on no scan
chain. At the chip they leave the clock while its tree is built and then join the nearest leaf
with room under the fanout limit, since the tree builder otherwise reached out to every cluster
across the die (run fifth-2). A spare flop further than 100 um from that leaf moves beside it,
with a tie cell of its own (``spare_C_5_tie`` on the net ``spare_C_5_low``), since its wire
would load the leaf: left in place, spare flops up to 1,100 um away slowed leaves of the record
FIFO's clock gates by up to 1.7 ns (run fifth-6). At the chip, 40 of the 45 spare flops
therefore sit beside clock tree leaves and not in their clusters (runs seventh-4 to tenth-2). They are not
marked dont_touch, since the clock tree builder stops on a dont_touch flop (ODB-0370).

A metal-only change takes the nearest spare of the right kind to the logic that it mends. The
ECO script (``eco/metal.tcl``, used for releases 1.2 and 1.2.1) clears the spare's dont_touch, disconnects
the inputs that it needs from the ``spare_C_low_T`` net, connects them and the output to the
logic, and routes only the nets that changed, with an incremental global route followed by a
detailed route in which every other net's wire is held ``FIXED``. A spare flop also needs its
RESET_B moved to the level's reset, and its SCE to ``scan_en`` if it is to join a chain. The
cells do not move, so the base layers stay as they are and only metal and via masks change. A
tie cell left without a load can stay where it is.

Spare cells have no wires of their own, so the routing of release 1.1 runs over some of their
pins, and with the base's wires held no via fits there. On release 1.1's chip that rules out 9
of the 40 MUX2, 12 of the 40 flops, 9 of the 80 inverters and one NAND2. Release 1.2 took 22
spares and release 1.2.1 four more, three inverters and a NOR2 (see the specification, sections
Release 1.2 metal ECO and Release 1.2.1 metal ECO). A long wire from a spare onto a small input
pin can exceed the kit's antenna ratio, which no diode can fix in metal, so an inverter pair
beside the pin may be needed. The next tape-out's spare plan should keep Metal2 clear over the
spares.

Hand-off views
--------------

``make handoff`` builds both levels to GDS and then writes the views of each from its final
routed database under ``build/handoff/LEVEL/`` (``make handoff-views`` writes them from a build
that exists). The SPEF of each corner is the sign-off run's own extraction, so the views stop
when sign-off has not run on the final databases. None of the views is committed to the
repository, and the README states whether the design has passed sign-off. The engine's timing
views are written one corner per session, each with its own corner's SPEF and without a driving
cell on the inputs, so that each view carries its own clock-to-output.

======= ============================================================ ================================================
view    files                                                        contents
======= ============================================================ ================================================
GDS     ``chinook_acq.gds``, ``fit_engine.gds``                      the die with seal ring and fill, and the engine
netlist ``chinook_acq.v``, ``fit_engine.v``                          final netlists, the engines as their own module
SPEF    ``LEVEL_slow.spef``, ``_typ.spef``, ``_fast.spef``           sign-off's extraction at each corner
SDC     ``LEVEL.func.sdc``, ``.shift.sdc``, ``.bist.sdc`` (chip)     each mode's constraints, written by the timer
LEF     ``fit_engine.lef``                                           the engine's outline, pins and obstructions
Liberty ``fit_engine_slow.lib``, ``_typ.lib``, ``_fast.lib``         the engine's timing at its pins at each corner
pin map ``LEVEL_pins.csv``                                           pad, side, order, signal, direction, drive, supply
======= ============================================================ ================================================

Open items
----------

Release 1.1 passes sign-off at both levels with the standard cells read from the kit's own cell
Liberty, revision 0.1.4, in its ``libs.ref``, with nothing on the pending list (run
fourteenth-3); sign-off, the flow, the ECO stage, the engine's views and the flat timing check
read that revision. Release 1.0 passed on the copy that the kit's OpenROAD platform carries,
revision 0.1.3 (run tenth-2). What integration must know:

============================ ===============================================================
item                         state
============================ ===============================================================
standard-cell Liberty        release 1.1 is signed off on revision 0.1.4; release 1.0 on
                             revision 0.1.3
host link alignment          release 1.1: +0.030 ns of setup and +0.006 ns of hold at slow
                             (revision 0.1.4); release 1.0: +0.091 and +0.025 ns (revision
                             0.1.3). On revision 0.1.4 each output's window between setup
                             and hold at slow is about 0.06 to 0.10 ns (eleventh to thirteenth
                             passes), set by the output pads' rise and fall asymmetry into
                             10 pF and OCV on the pad delay; the select leaves' sizes and
                             out_clk's select delay line the outputs up
copy B's histogram update    release 1.1: neither copy's update is among the worst paths, and
                             setup inside the chip has +0.283 ns at slow; release 1.0 met it
                             by 0.064 ns
spi_miso in shift            release 1.1 meets the tester's strobe by 0.494 ns at slow;
                             release 1.0 by 0.030 ns
core_clk's spread in shift   release 1.1: 1.106 ns against the limit of 1.2 ns at slow, set by
                             an early SPI register; release 1.0: 1.1998 ns
window drops                 with late synchronisers, 0 to 2 of 2,183 windows of the rated
                             train are dropped and counted (bench run ``metastable``). From
                             release 1.2 each drop also sets ``IRQ_STATUS.WIN_DROP`` (bit 3),
                             so a host that unmasks bit 3 gets ``irq`` for these drops as
                             well
TopMetal fill over engines   in releases 1.1 to 1.2.1 the engine's own TopMetal2 fill lies
                             within 3 um of the chip's straps over it (TM2Fil.c). In release
                             1.2.2's layout, not yet signed off, the engine's GDS carries no
                             TopMetal2 fill and the chip's fill covers TopMetal2 over the
                             engines as elsewhere. Chip sign-off takes the signed-off engine
                             as a black box; the project's ``flat_drc.py`` checks windows of
                             the merged GDS flat (specification, section Antennas and fill at
                             the macros)
antennas at macro pins       counted on the GDS with the macros' own metal and gates, release
                             1.2.1 breaks the kit's antenna rule on 17 nets into the macros'
                             inputs; releases 1.1 and 1.2 share its base routing. In release
                             1.2.2's layout each input pin of an engine or SRAM has an
                             antenna diode beside it, and each cell that a macro drives one
                             beside the cell; ``check_antenna_gds.py`` reads the merged GDS
                             with the macros' own metal and gates
core ring spacing            the core's two rings stand 4 um apart in releases 1.0 to 1.2.1,
                             against the 5 um of rule TM2.bR, and 5 um apart in release
                             1.2.2's layout
============================ ===============================================================


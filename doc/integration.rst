Chinook-ACQ integration notes
=============================

Chinook-ACQ is a 72-pad QFN chip in IHP SG13G2 with 3.3 V I/O. The ADC sits on the west side
of the board and the host FPGA on the east, and the chip's pads follow that. ADC data and its
clock enter on the west side, the 16-bit DDR host link leaves on the east side, the core
clock, reset, test controls and interrupt are on the north side and SPI is on the south side.
What the pins do and their timing are defined in the interface specification.

Pin map
-------

The die is 2,965 um wide and 2,960 um tall (the specification's Floorplan section). Pads sit at an 80 um pitch, each with a 70 um by
70 um bond pad on its outer side, and each supply pad has a 10 um filler on either side. The
west and east sides are listed from south to north, and the north and south sides from west to
east. The placed coordinates of every pad are in the pin map of the hand-off.

West side, 26 pads, facing the ADC:

======== ==================================== ================= ===================================================
order    pad                                  cell              function
======== ==================================== ================= ===================================================
1        ``adc_marker``                       sg13g2_IOPadIn    extraction marker
2 to 5   ``adc_data[0]`` to ``adc_data[3]``   sg13g2_IOPadIn    earlier sample, scan in of chains 0 to 3
6        IOVDD                                sg13g2_IOPadIOVdd 3.3 V I/O supply
7        IOVSS                                sg13g2_IOPadIOVss I/O ground
8 to 13  ``adc_data[4]`` to ``adc_data[9]``   sg13g2_IOPadIn    earlier sample, scan in of chains 4 to 7 on 8 to 11
14       ``adc_clk``                          sg13g2_IOPadIn    ADC clock, 50 MHz, both edges
15 to 20 ``adc_data[10]`` to ``adc_data[15]`` sg13g2_IOPadIn    later sample
21       IOVSS                                sg13g2_IOPadIOVss I/O ground
22       IOVDD                                sg13g2_IOPadIOVdd 3.3 V I/O supply
23 to 26 ``adc_data[16]`` to ``adc_data[19]`` sg13g2_IOPadIn    later sample
======== ==================================== ================= ===================================================

East side, 25 pads, facing the host:

======== ==================================== =================== ====================================
order    pad                                  cell                function
======== ==================================== =================== ====================================
1        ``host_ready``                       sg13g2_IOPadIn      host can take words
2 to 4   ``out_data[0]`` to ``out_data[2]``   sg13g2_IOPadOut30mA link word, scan out of chains 0 to 2
5        IOVDD                                sg13g2_IOPadIOVdd   3.3 V I/O supply
6        IOVSS                                sg13g2_IOPadIOVss   I/O ground
7 to 11  ``out_data[3]`` to ``out_data[7]``   sg13g2_IOPadOut30mA link word, scan out of chains 3 to 7
12       ``host_clk``                         sg13g2_IOPadIn      host clock, 50 MHz
13       ``out_clk``                          sg13g2_IOPadOut30mA forwarded host clock
14       ``out_valid``                        sg13g2_IOPadOut30mA the word is a transfer
15 to 19 ``out_data[8]`` to ``out_data[12]``  sg13g2_IOPadOut30mA link word
20       IOVSS                                sg13g2_IOPadIOVss   I/O ground
21       IOVDD                                sg13g2_IOPadIOVdd   3.3 V I/O supply
22 to 24 ``out_data[13]`` to ``out_data[15]`` sg13g2_IOPadOut30mA link word
25       ``out_frame``                        sg13g2_IOPadOut30mA first word of a histogram packet
======== ==================================== =================== ====================================

``adc_clk`` has ten ADC data pads on each side and ``out_clk`` eight output data pads on each
side. ``host_clk`` sits next to ``out_clk`` so that the hand-balanced host_clk tree to the
launch flops at the east pads starts from the middle of the side. The east row is one pad
shorter than the west row and takes the extra 80 um as filler at its ends.

North side, 11 pads:

===== ============= =================== ===========================================
order pad           cell                function
===== ============= =================== ===========================================
1     VDD           sg13g2_IOPadVdd     1.2 V core supply
2     VSS           sg13g2_IOPadVss     core ground
3     ``rst_n``     sg13g2_IOPadIn      chip reset, active low
4     ``test_mode`` sg13g2_IOPadIn      1 selects scan and test clocking
5     ``core_clk``  sg13g2_IOPadIn      core clock, 117.5 MHz, 25 MHz in scan shift
6     VDD           sg13g2_IOPadVdd     1.2 V core supply
7     VSS           sg13g2_IOPadVss     core ground
8     ``scan_en``   sg13g2_IOPadIn      scan shift enable
9     ``irq``       sg13g2_IOPadOut16mA interrupt, level, active high
10    VDD           sg13g2_IOPadVdd     1.2 V core supply
11    VSS           sg13g2_IOPadVss     core ground
===== ============= =================== ===========================================

South side, 10 pads:

===== ============ =================== ===========================
order pad          cell                function
===== ============ =================== ===========================
1     VDD          sg13g2_IOPadVdd     1.2 V core supply
2     VSS          sg13g2_IOPadVss     core ground
3     ``spi_cs_n`` sg13g2_IOPadIn      SPI chip select, active low
4     ``spi_sclk`` sg13g2_IOPadIn      SPI clock, up to 10 MHz
5     VDD          sg13g2_IOPadVdd     1.2 V core supply
6     VSS          sg13g2_IOPadVss     core ground
7     ``spi_mosi`` sg13g2_IOPadIn      SPI data in
8     ``spi_miso`` sg13g2_IOPadOut30mA SPI data out
9     VDD          sg13g2_IOPadVdd     1.2 V core supply
10    VSS          sg13g2_IOPadVss     core ground
===== ============ =================== ===========================

On the north and south sides the supply pairs are placed near the two ends and the middle of
the side. ``core_clk`` sits just west of the middle pair, above the gap between the two macros
of the north band, and the SPI pads sit on either side of the middle pair of the south side.

===== =========== ==================== =====
side  signal pads supply pads          total
===== =========== ==================== =====
west  22          4 (2 IOVDD, 2 IOVSS) 26
east  21          4 (2 IOVDD, 2 IOVSS) 25
north 5           6 (3 VDD, 3 VSS)     11
south 4           6 (3 VDD, 3 VSS)     10
chip  52          20                   72
===== =========== ==================== =====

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
at the slow corner, and ``out_clk`` takes the same path as its data. The ±1.0 ns alignment is
not met yet. Sign-off read -0.15 ns at the slow corner in run third-2, where a rising word meets
a falling ``out_clk``: the pads' rise and fall delays differ by about 0.7 ns, and the 5% OCV acts
on the whole clock path, since the timer gives no credit for a path where the clock is data. The board traces of ``out_clk`` and the other east outputs should be
matched in length so that the alignment holds at the FPGA too. ``irq`` uses
sg13g2_IOPadOut16mA, whose delay tables reach 15 pF, so a 10 pF load lies well inside them.
``spi_miso`` uses the 30 mA pad, because in scan shift it leaves on the falling core_clk edge
and the 16 mA pad's 5.2 ns into 10 pF missed the tester's strobe by 0.8 ns. The 4 mA pad's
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

Running BIST over SPI
---------------------

An SPI command word has bit 15 set for a read and the word address in bits 14:8. A write frame
is 48 SCLK cycles (4.8 us at 10 MHz) and a read frame 56. The register map is in the interface
specification. A BIST run goes as follows:

==== ==================== ======= ========== ==============================================
step frame                command data       note
==== ==================== ======= ========== ==============================================
1    write ``CTRL``       0x0100  0x00000000 acquisition off, with ``CLEAR_DONE`` set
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

Hand-off views
--------------

``make handoff LEVEL=chinook_acq`` and ``make handoff LEVEL=fit_engine`` build the views of
each level from its final routed database and place them under ``build/handoff/LEVEL/``. None
of them is committed to the repository. The README states whether the design has passed
sign-off. The timing views are written one corner per session, without a driving cell on the
inputs, so that each corner's view carries its own clock-to-output.

======= ========================================================== ===============================================
view    files (for the chip; the engine's alike)                   contents
======= ========================================================== ===============================================
GDS     ``chinook_acq.gds``                                        whole die, with seal ring and metal fill
LEF     ``chinook_acq.lef``                                        outline, pins and obstructions
Liberty ``chinook_acq_slow.lib``, ``_typ.lib``, ``_fast.lib``      timing model at the pins at each corner
netlist ``chinook_acq.v``                                          final netlist, the engines as their own module
SPEF    ``chinook_acq.spef``                                       parasitics at nominal RC, the flow's extraction
SDC     ``chinook_acq.func.sdc``, ``.shift.sdc``, ``.bist.sdc``    constraints of each mode
pin map ``chinook_acq_pins.csv``                                   pad name, cell, side, centre and port
======= ========================================================== ===============================================

# Chinook-ACQ chip top: implementation settings
include = "signoff/chinook_acq.limits.toml"
design = "designs/chinook_acq_eco.json"
patience = 4

# Release 1.2.2: release 1.2.1's change in spare cells on release 1.2's final database, itself
# release 1.2's change on the base, release 1.1's RTL as laid out by this flow (the specification,
# sections Release 1.2.1 metal ECO and Antennas and fill at the macros), judged against the
# changed RTL resynthesised
[files]
synth = "build/eco/chinook_acq/1_synth.v"
odb = "build/eco/chinook_acq/final.odb"
gds = "build/eco/chinook_acq/final.gds"

[frozen]
start = "build/eco/release_1_2/final.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
# The layers that the ECO leaves as release 1.2 drew them; it reroutes only the nets it touches,
# on Metal1 to Metal5 and Via1 to Via4 (scripts/eco_layers.py lists them with their shapes).
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.2.1 is a metal-only ECO on release 1.2: a spare cell is wired into the change and only the nets that it touches are routed again"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Release 1.2 interrupt bit and REVISION
[[extra_bench]]
top = "chinook_acq_irq_tb"
files = ["tb/chinook_acq_irq_tb.sv"]
plusargs = ["+test=bits", "+test=events", "+test=revision", "+test=stall", "+test=baseline", "+test=race",
            "+test=race_access", "+test=race_reset"]

# BIST start refused during a read-out and under each other condition
[[extra_bench]]
top = "chinook_acq_bist_tb"
files = ["tb/chinook_acq_bist_tb.sv"]
plusargs = ["+test=held", "+test=running", "+test=after", "+test=refused"]

# Each corner's standard cells from the kit's own Liberty (revision 0.1.4, libs.ref), the files
# that the flow, the ECO stage, the views and the flat timing check read; pads beside them
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/chinook_acq.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chinook_acq.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/chinook_acq.bist.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "fit_engine"
lef = "build/fit_engine/views/fit_engine.lef"
gds = "build/fit_engine/final.gds"
lib = { slow = "build/fit_engine/views/fit_engine_slow.lib", typical = "build/fit_engine/views/fit_engine_typ.lib", fast = "build/fit_engine/views/fit_engine_fast.lib" }

# The board's 10 pF lies beyond the output pads' Liberty limit, inside their tables
[[timing.macro_pin]]
name = ["u_pad_out_*.g_30ma.u_cell/pad", "u_pad_irq.g_16ma.u_cell/pad", "u_pad_spi_miso.g_30ma.u_cell/pad"]
reason = "pad pins drive the 10 pF board load of the specification; the pads' delay tables reach it"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# Lock-up latches between the scan chains' clock trees (the specification's scan section)
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain passes between clock trees, transparent on the low phase; open only in shift"

# Clock-domain crossings (the specification, sections Clocks and Resets; the interface
# specification, section Reset and first access)
[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_reg_file.u_cs_sync.stage_1"]
reason = "SPI chip select, asynchronous to core_clk, into a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["host_ready"]
to = ["u_out_ddr.u_ready_sync.stage_1"]
reason = "host_ready from the host, asynchronous, into a two-flop synchroniser in the host_clk domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_adc_fifo.lost_gray", "u_adc_fifo.read_gray", "u_adc_fifo.write_count[3]", "u_adc_fifo.write_gray", "u_clock_reset.u_out_reset_sync.q", "u_frame_fifo.read_gray", "u_frame_fifo.write_count[3]", "u_frame_fifo.write_gray", "u_rec_fifo.read_count[4]", "u_rec_fifo.read_gray", "u_rec_fifo.write_count[4]", "u_rec_fifo.write_gray", "u_reg_file.ack_toggle", "u_reg_file.out_rst", "u_spi.cmd_toggle"]
reason = "Gray-coded FIFO pointers and their top bits, the SPI command and answer toggles, and resets released in one domain for another, each into a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_reg_file.fe_rst"]
reason = "the front end's soft reset from the register file, asserted asynchronously and released through the adc_clk domain's reset synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.read_data"]
to = ["u_spi.miso_shift"]
reason = "read data held in the register file after the SPI command toggle; the SPI side loads it only once the answer toggle has passed its synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_frame_fifo.g_entry[*].held_entry", "u_rec_fifo.g_entry[*].entry"]
to = ["u_out_ddr.hold", "u_out_ddr.rise_q"]
reason = "FIFO words, read in the host_clk domain only at entries that the synchronised Gray write pointer has passed"

[[crossing]]
scheme = "qualified"
from = ["u_adc_fifo.g_entry[*].entry"]
to = ["u_adc_fifo.word"]
reason = "ADC FIFO words, read in the core_clk domain only at entries that the synchronised Gray write pointer has passed"

[[crossing]]
scheme = "qualified"
from = ["u_spi.cmd_addr", "u_spi.cmd_data", "u_spi.cmd_read"]
reason = "the SPI command, held in the spi_sclk domain from its toggle until the core's answer; the core reads it only after the toggle has passed its synchroniser"

[[crossing]]
scheme = "other"
from = ["adc_data", "adc_marker"]
to = ["u_adc_capture.fall_word", "u_adc_capture.rise_word"]
reason = "ADC words are source-synchronous to adc_clk and timed against it at the pins on both edges by the interface budget"

[[crossing]]
scheme = "other"
from = ["rst_n"]
reason = "rst_n clears flops asynchronously and is released in each domain through its reset synchroniser; the chip bench applies it alone and with each domain's reset in mid-traffic"

[[crossing]]
scheme = "other"
from = ["adc_data"]
to = ["u_engine_0.scan_in", "u_engine_1.scan_in"]
reason = "scan inputs: adc_data[3:0] carry the scan inputs of chains 0 to 3, which enter the engines' chains first; in the functional modes scan_en is 0 and the engines' scan flops take their data inputs, and in shift the tester drives the pads against core_clk"

[decks]
# A release leaves out the kit's extra rules on a design of over 10,000 cells, and every run of
# the chip does the same; with them, the DRC of the 3 x 3 mm die had not ended after 50 minutes
# (run second-3). Sign-off prints the setting on every run.
extra_rules = false

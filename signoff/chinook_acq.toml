# Chinook-ACQ chip top: implementation settings
include = "signoff/chinook_acq.limits.toml"
design = "designs/chinook_acq.json"
patience = 4

[files]
synth = "build/chinook_acq/1_synth.v"
odb = "build/chinook_acq/final.odb"
gds = "build/chinook_acq/final.gds"

# Pads at each corner, beside the kit's cells
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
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
name = ["u_pad_out_*/pad", "u_pad_irq/pad", "u_pad_spi_miso/pad"]
reason = "pad pins drive the 10 pF board load of the specification; the pads' delay tables reach it"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# Fit engine partition: implementation settings
include = "signoff/fit_engine.limits.toml"
design = "designs/fit_engine.json"

[files]
synth = "build/fit_engine/1_synth.v"
odb = "build/fit_engine/final.odb"
gds = "build/fit_engine/final.gds"

# Each corner's standard cells from the kit's own Liberty (revision 0.1.4, libs.ref), the files
# that the flow, the views and the flat timing check read
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[mode]]
name = "func"
sdc = ["constraints/fit_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fit_engine.shift.sdc"]

# Port budgets from the chip floorplan: every engine port is registered on
# both sides, so each crossing gets a cycle less the chip-side clock-to-output
# and the wire (the specification, section Engine port budgets).
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.3, 3.5]
output_ns = [0.3, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.3, 10.0]
output_ns = [0.3, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Template row straight from the macros: access plus wire
[[timing.port]]
name = ["tpl_row*"]
modes = ["func"]
input_ns = [0.3, 6.0]
optional = false

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

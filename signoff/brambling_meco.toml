# ===========================================================================
# brambling_meco.toml   Sign-off configuration of the metal-only ECO revision
# ===========================================================================

include = "signoff/brambling_meco.limits.toml"
design  = "build/meco/src/design.json"
patience = 3

# ---------------------------------------------------------------- layout
[files]
synth = "build/flow/brambling_meco/synth/brambling.v"
def   = "build/flow/brambling_meco/final/brambling.def"
gds   = "build/flow/brambling_meco/final/brambling.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/brambling_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/brambling_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/brambling_capture.sdc"]

# ---------------------------------------------------------------- ports in func
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"                 # sampled by the reset register alone
modes = ["func"]
input_ns = [0.0, 0.340]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"              # no data in func; head-in budget
modes = ["func"]
input_ns = [0.0, 0.340]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"             # no data in func; head-out budget
modes = ["func"]
output_ns = [0.0, 0.380]
load_ff = 4

# ---------------------------------------------------------------- ports in shift and capture
[[timing.port]]
name = "scan_clk"
modes = ["shift", "capture"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"              # the tester, a quarter of the scan period
modes = ["shift", "capture"]
input_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift", "capture"]
output_ns = [0.0, 1.0]
load_ff = 4

[[timing.port]]
name = "in_*"                  # held by the tester in shift, applied in capture
modes = ["shift", "capture"]
input_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["shift", "capture"]
input_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"               # lowered after the last shift edge, raised after capture
modes = ["shift", "capture"]
input_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "out_*"
modes = ["shift", "capture"]
output_ns = [0.0, 1.0]
load_ff = 4

# ---------------------------------------------------------------- macros
[[macro]]
name = "fakeram_256x64"

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan"

# ---------------------------------------------------------------- frozen base
# The change joins spare cells of the base's final database by metal and
# vias alone. The cells, their places and the fill stay as they are, and
# so do the clock tree and the supply layers.
[frozen]
start  = "build/flow/brambling/final/brambling.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "a metal-only change on the base revision's spare cells"

# ---------------------------------------------------------------- metal-only bars
[[goal]]
figure = "meco_cells_added"
value  = "cells_added"
max    = 0

[[goal]]
figure = "meco_cells_removed"
value  = "cells_removed"
max    = 0

[[goal]]
figure = "meco_cells_resized"
value  = "cells_resized"
max    = 0

[[goal]]
figure = "meco_cells_moved"
value  = "cells_moved"
max    = 0

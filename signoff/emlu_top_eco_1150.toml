# ECO revision of the unit top at the 1.15 GHz grade (0.869 ns), made by the same stage from the
# grade's base (signoff/emlu_top_eco.toml at 1.06 GHz)
# The revision keeps the base's grid and its feed points (signoff/emlu_top_power.toml).
include = ["signoff/emlu_top_1150.limits.toml", "signoff/emlu_top_power.toml"]
design = "designs/emlu_top_1150.json"

# Build folders. A development run points them elsewhere with -D.
[vars]
base = "build/emlu_top_1150"
eco = "build/emlu_top_eco_1150"
stage = "build/emlu_stage_1150"
stage_report = "build/signoff_stage_1150/report.json"

# The revision changes no logic, so the base's synthesized netlist stands for it
[files]
synth = "$base/1_synth.v"
def = "$eco/7_result_north.def"
gds = "$eco/emlu_top.gds"

# The SDCs take the period of the grade that EMLU_GRADE names (constraints/grades.tcl).
[[mode]]
name = "func"
sdc = ["constraints/emlu_top_eco_func.sdc"]
vars = { EMLU_GRADE = "1150" }

[[mode]]
name = "shift"
sdc = ["constraints/emlu_top_eco_shift.sdc"]
vars = { EMLU_GRADE = "1150" }

# Shift mode keeps the functional budgets against scan_clk, as the shift constraints state
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# The revision's budgets of 470 ps in and 500 ps out, for every port that carries a budget, in
# both modes
[[timing.port]]
name = "parser_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "result_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "scan_en"
modes = ["func", "shift"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "scan_mode"
modes = ["func", "shift"]
input_ns = [0.0, 0.470]

# The revision starts from the base's final routed database
[frozen]
start = "$base/6_repair.def"
keep = ["ports", "clock_tree", "logic", "pins", "pin_order", "outline"]
except = ["result_valid", "result_vector*"]
reason = "result_valid and result_vector are the ports that the revision moves from the east edge to the east half of the north edge, so their pin shapes and their place in the pin order differ from the base's"

[[macro]]
name = "emlu_stage"
lef = "$stage/emlu_stage.lef"
lib = { slow = "$stage/emlu_stage_SS.lib", typical = "$stage/emlu_stage_TT.lib", fast = "$stage/emlu_stage_FF.lib" }
gds = "$stage/emlu_stage.gds"
report = "$stage_report"
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops replace the plain flops after the floorplan and the chains are stitched in the layout; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the unit's reset pin, asserted at once and released on the core clock through the two-stage synchronizer"

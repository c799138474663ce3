# Unit top with its eight hardened stage partitions at the 1.15 GHz grade (0.869 ns): the same
# RTL, constraints and grid as at 1.06 GHz (signoff/emlu_top.toml), built in folders of its own
# The grid's feed points are shared with the revision (signoff/emlu_top_power.toml).
include = ["signoff/emlu_top_1150.limits.toml", "signoff/emlu_top_power.toml"]
design = "designs/emlu_top_1150.json"

[files]
synth = "build/emlu_top_1150/1_synth.v"
def = "build/emlu_top_1150/6_repair.def"
gds = "build/emlu_top_1150/emlu_top.gds"

# The SDCs take the period of the grade that EMLU_GRADE names (constraints/grades.tcl).
[[mode]]
name = "func"
sdc = ["constraints/emlu_top_func.sdc"]
vars = { EMLU_GRADE = "1150" }

[[mode]]
name = "shift"
sdc = ["constraints/emlu_top_shift.sdc"]
vars = { EMLU_GRADE = "1150" }

# Shift mode keeps the functional budgets against scan_clk, as the shift constraints state
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "emlu_stage"
lef = "build/emlu_stage_1150/emlu_stage.lef"
lib = { slow = "build/emlu_stage_1150/emlu_stage_SS.lib", typical = "build/emlu_stage_1150/emlu_stage_TT.lib", fast = "build/emlu_stage_1150/emlu_stage_FF.lib" }
gds = "build/emlu_stage_1150/emlu_stage.gds"
report = "build/signoff_stage_1150/report.json"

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

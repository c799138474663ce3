# Stage partition, hardened once and placed eight times by the top
include = "signoff/emlu_stage.limits.toml"
design = "designs/emlu_stage.json"

[files]
synth = "build/emlu_stage/1_synth.v"
def = "build/emlu_stage/5_route.def"
gds = "build/emlu_stage/emlu_stage.gds"

# A bench of the partition alone, since the top's eight stages hide a mutant
# that all of them share (metadata bit 89 inverted cancels out)
[[extra_bench]]
top = "emlu_stage_tb"
files = ["tb/models/fakeram_256x128.v", "tb/models/fakeram_256x64.v", "tb/emlu_model.sv", "tb/emlu_stage_tb.sv"]
inc = ["rtl"]
timescale = "1ns/1ps"
plusargs = ["+test=traffic +seed=1 +stage=0", "+test=writes +seed=2 +stage=5", "+test=reset +seed=3 +stage=7"]

# The SDCs take the period of the grade that EMLU_GRADE names (constraints/grades.tcl).
[[mode]]
name = "func"
sdc = ["constraints/emlu_stage_func.sdc"]
vars = { EMLU_GRADE = "1060" }

[[mode]]
name = "shift"
sdc = ["constraints/emlu_stage_shift.sdc"]
vars = { EMLU_GRADE = "1060" }

# Port budgets of the partition's own constraints, derived there. The
# named ports come first, since the first entry that matches binds.
[[timing.port]]
name = "in_valid"
modes = ["func"]
input_ns = [0.021, 0.4]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "out_valid"
modes = ["func"]
output_ns = [-0.028, 0.513]
load_ff = 2

[[timing.port]]
name = "rst"
modes = ["func"]
input_ns = [0.001, 0.3]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.021, 0.613]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.001, 0.613]
output_ns = [-0.028, 0.613]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.021, 6.97]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.001, 6.97]
output_ns = [-0.028, 6.97]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops replace the plain flops after the floorplan and the chains are stitched in the layout, while the RTL ties scan_out low"

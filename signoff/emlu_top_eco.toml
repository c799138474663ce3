# ECO revision of the unit top: the result bus on the north edge, with the revision's port budgets
include = "signoff/emlu_top.limits.toml"
design = "design.json"

# Build folders. A development run points them elsewhere with -D.
[vars]
base = "build/emlu_top"
eco = "build/emlu_top_eco"
stage = "build/emlu_stage"
stage_report = "build/signoff_stage/report.json"

# The revision changes no logic, so the base's synthesized netlist stands for it
[files]
synth = "$base/1_synth.v"
def = "$eco/7_result_north.def"
gds = "$eco/emlu_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/emlu_top_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/emlu_top_eco_shift.sdc"]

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


# Feed points where the chip's M8 supply straps cross our M7 straps, as in the base, whose grid
# the revision keeps. We take the chip's straps as one VDD and one VSS every twentieth of the
# unit's height, VSS half a pitch above VDD. Each line holds one of the M7 straps of its net,
# from west to east. The lines below are generated:
# written by scripts/power_sources.py from build/emlu_top/2_floorplan.def: 36 M7 straps of each net, chip straps every 37.085 um
[power]
sources.VDD = [
    ["M7", 4.472, 9.271], ["M7", 4.472, 46.356], ["M7", 4.472, 83.440], ["M7", 4.472, 120.525], ["M7", 4.472, 157.609], ["M7", 4.472, 194.694], ["M7", 4.472, 231.778], ["M7", 4.472, 268.863], ["M7", 4.472, 305.947], ["M7", 4.472, 343.032], ["M7", 4.472, 380.116], ["M7", 4.472, 417.201], ["M7", 4.472, 454.285], ["M7", 4.472, 491.370], ["M7", 4.472, 528.454], ["M7", 4.472, 565.539], ["M7", 4.472, 602.623], ["M7", 4.472, 639.708], ["M7", 4.472, 676.792], ["M7", 4.472, 713.877],
    ["M7", 14.248, 9.271], ["M7", 14.248, 46.356], ["M7", 14.248, 83.440], ["M7", 14.248, 120.525], ["M7", 14.248, 157.609], ["M7", 14.248, 194.694], ["M7", 14.248, 231.778], ["M7", 14.248, 268.863], ["M7", 14.248, 305.947], ["M7", 14.248, 343.032], ["M7", 14.248, 380.116], ["M7", 14.248, 417.201], ["M7", 14.248, 454.285], ["M7", 14.248, 491.370], ["M7", 14.248, 528.454], ["M7", 14.248, 565.539], ["M7", 14.248, 602.623], ["M7", 14.248, 639.708], ["M7", 14.248, 676.792], ["M7", 14.248, 713.877],
    ["M7", 24.248, 9.271], ["M7", 24.248, 46.356], ["M7", 24.248, 83.440], ["M7", 24.248, 120.525], ["M7", 24.248, 157.609], ["M7", 24.248, 194.694], ["M7", 24.248, 231.778], ["M7", 24.248, 268.863], ["M7", 24.248, 305.947], ["M7", 24.248, 343.032], ["M7", 24.248, 380.116], ["M7", 24.248, 417.201], ["M7", 24.248, 454.285], ["M7", 24.248, 491.370], ["M7", 24.248, 528.454], ["M7", 24.248, 565.539], ["M7", 24.248, 602.623], ["M7", 24.248, 639.708], ["M7", 24.248, 676.792], ["M7", 24.248, 713.877],
    ["M7", 34.024, 9.271], ["M7", 34.024, 46.356], ["M7", 34.024, 83.440], ["M7", 34.024, 120.525], ["M7", 34.024, 157.609], ["M7", 34.024, 194.694], ["M7", 34.024, 231.778], ["M7", 34.024, 268.863], ["M7", 34.024, 305.947], ["M7", 34.024, 343.032], ["M7", 34.024, 380.116], ["M7", 34.024, 417.201], ["M7", 34.024, 454.285], ["M7", 34.024, 491.370], ["M7", 34.024, 528.454], ["M7", 34.024, 565.539], ["M7", 34.024, 602.623], ["M7", 34.024, 639.708], ["M7", 34.024, 676.792], ["M7", 34.024, 713.877],
    ["M7", 44.024, 9.271], ["M7", 44.024, 46.356], ["M7", 44.024, 83.440], ["M7", 44.024, 120.525], ["M7", 44.024, 157.609], ["M7", 44.024, 194.694], ["M7", 44.024, 231.778], ["M7", 44.024, 268.863], ["M7", 44.024, 305.947], ["M7", 44.024, 343.032], ["M7", 44.024, 380.116], ["M7", 44.024, 417.201], ["M7", 44.024, 454.285], ["M7", 44.024, 491.370], ["M7", 44.024, 528.454], ["M7", 44.024, 565.539], ["M7", 44.024, 602.623], ["M7", 44.024, 639.708], ["M7", 44.024, 676.792], ["M7", 44.024, 713.877],
    ["M7", 53.800, 9.271], ["M7", 53.800, 46.356], ["M7", 53.800, 83.440], ["M7", 53.800, 120.525], ["M7", 53.800, 157.609], ["M7", 53.800, 194.694], ["M7", 53.800, 231.778], ["M7", 53.800, 268.863], ["M7", 53.800, 305.947], ["M7", 53.800, 343.032], ["M7", 53.800, 380.116], ["M7", 53.800, 417.201], ["M7", 53.800, 454.285], ["M7", 53.800, 491.370], ["M7", 53.800, 528.454], ["M7", 53.800, 565.539], ["M7", 53.800, 602.623], ["M7", 53.800, 639.708], ["M7", 53.800, 676.792], ["M7", 53.800, 713.877],
    ["M7", 63.800, 9.271], ["M7", 63.800, 46.356], ["M7", 63.800, 83.440], ["M7", 63.800, 120.525], ["M7", 63.800, 157.609], ["M7", 63.800, 194.694], ["M7", 63.800, 231.778], ["M7", 63.800, 268.863], ["M7", 63.800, 305.947], ["M7", 63.800, 343.032], ["M7", 63.800, 380.116], ["M7", 63.800, 417.201], ["M7", 63.800, 454.285], ["M7", 63.800, 491.370], ["M7", 63.800, 528.454], ["M7", 63.800, 565.539], ["M7", 63.800, 602.623], ["M7", 63.800, 639.708], ["M7", 63.800, 676.792], ["M7", 63.800, 713.877],
    ["M7", 73.576, 9.271], ["M7", 73.576, 46.356], ["M7", 73.576, 83.440], ["M7", 73.576, 120.525], ["M7", 73.576, 157.609], ["M7", 73.576, 194.694], ["M7", 73.576, 231.778], ["M7", 73.576, 268.863], ["M7", 73.576, 305.947], ["M7", 73.576, 343.032], ["M7", 73.576, 380.116], ["M7", 73.576, 417.201], ["M7", 73.576, 454.285], ["M7", 73.576, 491.370], ["M7", 73.576, 528.454], ["M7", 73.576, 565.539], ["M7", 73.576, 602.623], ["M7", 73.576, 639.708], ["M7", 73.576, 676.792], ["M7", 73.576, 713.877],
    ["M7", 83.576, 9.271], ["M7", 83.576, 46.356], ["M7", 83.576, 83.440], ["M7", 83.576, 120.525], ["M7", 83.576, 157.609], ["M7", 83.576, 194.694], ["M7", 83.576, 231.778], ["M7", 83.576, 268.863], ["M7", 83.576, 305.947], ["M7", 83.576, 343.032], ["M7", 83.576, 380.116], ["M7", 83.576, 417.201], ["M7", 83.576, 454.285], ["M7", 83.576, 491.370], ["M7", 83.576, 528.454], ["M7", 83.576, 565.539], ["M7", 83.576, 602.623], ["M7", 83.576, 639.708], ["M7", 83.576, 676.792], ["M7", 83.576, 713.877],
    ["M7", 93.352, 9.271], ["M7", 93.352, 46.356], ["M7", 93.352, 83.440], ["M7", 93.352, 120.525], ["M7", 93.352, 157.609], ["M7", 93.352, 194.694], ["M7", 93.352, 231.778], ["M7", 93.352, 268.863], ["M7", 93.352, 305.947], ["M7", 93.352, 343.032], ["M7", 93.352, 380.116], ["M7", 93.352, 417.201], ["M7", 93.352, 454.285], ["M7", 93.352, 491.370], ["M7", 93.352, 528.454], ["M7", 93.352, 565.539], ["M7", 93.352, 602.623], ["M7", 93.352, 639.708], ["M7", 93.352, 676.792], ["M7", 93.352, 713.877],
    ["M7", 103.352, 9.271], ["M7", 103.352, 46.356], ["M7", 103.352, 83.440], ["M7", 103.352, 120.525], ["M7", 103.352, 157.609], ["M7", 103.352, 194.694], ["M7", 103.352, 231.778], ["M7", 103.352, 268.863], ["M7", 103.352, 305.947], ["M7", 103.352, 343.032], ["M7", 103.352, 380.116], ["M7", 103.352, 417.201], ["M7", 103.352, 454.285], ["M7", 103.352, 491.370], ["M7", 103.352, 528.454], ["M7", 103.352, 565.539], ["M7", 103.352, 602.623], ["M7", 103.352, 639.708], ["M7", 103.352, 676.792], ["M7", 103.352, 713.877],
    ["M7", 113.128, 9.271], ["M7", 113.128, 46.356], ["M7", 113.128, 83.440], ["M7", 113.128, 120.525], ["M7", 113.128, 157.609], ["M7", 113.128, 194.694], ["M7", 113.128, 231.778], ["M7", 113.128, 268.863], ["M7", 113.128, 305.947], ["M7", 113.128, 343.032], ["M7", 113.128, 380.116], ["M7", 113.128, 417.201], ["M7", 113.128, 454.285], ["M7", 113.128, 491.370], ["M7", 113.128, 528.454], ["M7", 113.128, 565.539], ["M7", 113.128, 602.623], ["M7", 113.128, 639.708], ["M7", 113.128, 676.792], ["M7", 113.128, 713.877],
    ["M7", 123.128, 9.271], ["M7", 123.128, 46.356], ["M7", 123.128, 83.440], ["M7", 123.128, 120.525], ["M7", 123.128, 157.609], ["M7", 123.128, 194.694], ["M7", 123.128, 231.778], ["M7", 123.128, 268.863], ["M7", 123.128, 305.947], ["M7", 123.128, 343.032], ["M7", 123.128, 380.116], ["M7", 123.128, 417.201], ["M7", 123.128, 454.285], ["M7", 123.128, 491.370], ["M7", 123.128, 528.454], ["M7", 123.128, 565.539], ["M7", 123.128, 602.623], ["M7", 123.128, 639.708], ["M7", 123.128, 676.792], ["M7", 123.128, 713.877],
    ["M7", 132.904, 9.271], ["M7", 132.904, 46.356], ["M7", 132.904, 83.440], ["M7", 132.904, 120.525], ["M7", 132.904, 157.609], ["M7", 132.904, 194.694], ["M7", 132.904, 231.778], ["M7", 132.904, 268.863], ["M7", 132.904, 305.947], ["M7", 132.904, 343.032], ["M7", 132.904, 380.116], ["M7", 132.904, 417.201], ["M7", 132.904, 454.285], ["M7", 132.904, 491.370], ["M7", 132.904, 528.454], ["M7", 132.904, 565.539], ["M7", 132.904, 602.623], ["M7", 132.904, 639.708], ["M7", 132.904, 676.792], ["M7", 132.904, 713.877],
    ["M7", 142.904, 9.271], ["M7", 142.904, 46.356], ["M7", 142.904, 83.440], ["M7", 142.904, 120.525], ["M7", 142.904, 157.609], ["M7", 142.904, 194.694], ["M7", 142.904, 231.778], ["M7", 142.904, 268.863], ["M7", 142.904, 305.947], ["M7", 142.904, 343.032], ["M7", 142.904, 380.116], ["M7", 142.904, 417.201], ["M7", 142.904, 454.285], ["M7", 142.904, 491.370], ["M7", 142.904, 528.454], ["M7", 142.904, 565.539], ["M7", 142.904, 602.623], ["M7", 142.904, 639.708], ["M7", 142.904, 676.792], ["M7", 142.904, 713.877],
    ["M7", 152.680, 9.271], ["M7", 152.680, 46.356], ["M7", 152.680, 83.440], ["M7", 152.680, 120.525], ["M7", 152.680, 157.609], ["M7", 152.680, 194.694], ["M7", 152.680, 231.778], ["M7", 152.680, 268.863], ["M7", 152.680, 305.947], ["M7", 152.680, 343.032], ["M7", 152.680, 380.116], ["M7", 152.680, 417.201], ["M7", 152.680, 454.285], ["M7", 152.680, 491.370], ["M7", 152.680, 528.454], ["M7", 152.680, 565.539], ["M7", 152.680, 602.623], ["M7", 152.680, 639.708], ["M7", 152.680, 676.792], ["M7", 152.680, 713.877],
    ["M7", 162.680, 9.271], ["M7", 162.680, 46.356], ["M7", 162.680, 83.440], ["M7", 162.680, 120.525], ["M7", 162.680, 157.609], ["M7", 162.680, 194.694], ["M7", 162.680, 231.778], ["M7", 162.680, 268.863], ["M7", 162.680, 305.947], ["M7", 162.680, 343.032], ["M7", 162.680, 380.116], ["M7", 162.680, 417.201], ["M7", 162.680, 454.285], ["M7", 162.680, 491.370], ["M7", 162.680, 528.454], ["M7", 162.680, 565.539], ["M7", 162.680, 602.623], ["M7", 162.680, 639.708], ["M7", 162.680, 676.792], ["M7", 162.680, 713.877],
    ["M7", 172.456, 9.271], ["M7", 172.456, 46.356], ["M7", 172.456, 83.440], ["M7", 172.456, 120.525], ["M7", 172.456, 157.609], ["M7", 172.456, 194.694], ["M7", 172.456, 231.778], ["M7", 172.456, 268.863], ["M7", 172.456, 305.947], ["M7", 172.456, 343.032], ["M7", 172.456, 380.116], ["M7", 172.456, 417.201], ["M7", 172.456, 454.285], ["M7", 172.456, 491.370], ["M7", 172.456, 528.454], ["M7", 172.456, 565.539], ["M7", 172.456, 602.623], ["M7", 172.456, 639.708], ["M7", 172.456, 676.792], ["M7", 172.456, 713.877],
    ["M7", 182.456, 9.271], ["M7", 182.456, 46.356], ["M7", 182.456, 83.440], ["M7", 182.456, 120.525], ["M7", 182.456, 157.609], ["M7", 182.456, 194.694], ["M7", 182.456, 231.778], ["M7", 182.456, 268.863], ["M7", 182.456, 305.947], ["M7", 182.456, 343.032], ["M7", 182.456, 380.116], ["M7", 182.456, 417.201], ["M7", 182.456, 454.285], ["M7", 182.456, 491.370], ["M7", 182.456, 528.454], ["M7", 182.456, 565.539], ["M7", 182.456, 602.623], ["M7", 182.456, 639.708], ["M7", 182.456, 676.792], ["M7", 182.456, 713.877],
    ["M7", 192.232, 9.271], ["M7", 192.232, 46.356], ["M7", 192.232, 83.440], ["M7", 192.232, 120.525], ["M7", 192.232, 157.609], ["M7", 192.232, 194.694], ["M7", 192.232, 231.778], ["M7", 192.232, 268.863], ["M7", 192.232, 305.947], ["M7", 192.232, 343.032], ["M7", 192.232, 380.116], ["M7", 192.232, 417.201], ["M7", 192.232, 454.285], ["M7", 192.232, 491.370], ["M7", 192.232, 528.454], ["M7", 192.232, 565.539], ["M7", 192.232, 602.623], ["M7", 192.232, 639.708], ["M7", 192.232, 676.792], ["M7", 192.232, 713.877],
    ["M7", 202.232, 9.271], ["M7", 202.232, 46.356], ["M7", 202.232, 83.440], ["M7", 202.232, 120.525], ["M7", 202.232, 157.609], ["M7", 202.232, 194.694], ["M7", 202.232, 231.778], ["M7", 202.232, 268.863], ["M7", 202.232, 305.947], ["M7", 202.232, 343.032], ["M7", 202.232, 380.116], ["M7", 202.232, 417.201], ["M7", 202.232, 454.285], ["M7", 202.232, 491.370], ["M7", 202.232, 528.454], ["M7", 202.232, 565.539], ["M7", 202.232, 602.623], ["M7", 202.232, 639.708], ["M7", 202.232, 676.792], ["M7", 202.232, 713.877],
    ["M7", 212.008, 9.271], ["M7", 212.008, 46.356], ["M7", 212.008, 83.440], ["M7", 212.008, 120.525], ["M7", 212.008, 157.609], ["M7", 212.008, 194.694], ["M7", 212.008, 231.778], ["M7", 212.008, 268.863], ["M7", 212.008, 305.947], ["M7", 212.008, 343.032], ["M7", 212.008, 380.116], ["M7", 212.008, 417.201], ["M7", 212.008, 454.285], ["M7", 212.008, 491.370], ["M7", 212.008, 528.454], ["M7", 212.008, 565.539], ["M7", 212.008, 602.623], ["M7", 212.008, 639.708], ["M7", 212.008, 676.792], ["M7", 212.008, 713.877],
    ["M7", 222.008, 9.271], ["M7", 222.008, 46.356], ["M7", 222.008, 83.440], ["M7", 222.008, 120.525], ["M7", 222.008, 157.609], ["M7", 222.008, 194.694], ["M7", 222.008, 231.778], ["M7", 222.008, 268.863], ["M7", 222.008, 305.947], ["M7", 222.008, 343.032], ["M7", 222.008, 380.116], ["M7", 222.008, 417.201], ["M7", 222.008, 454.285], ["M7", 222.008, 491.370], ["M7", 222.008, 528.454], ["M7", 222.008, 565.539], ["M7", 222.008, 602.623], ["M7", 222.008, 639.708], ["M7", 222.008, 676.792], ["M7", 222.008, 713.877],
    ["M7", 231.784, 9.271], ["M7", 231.784, 46.356], ["M7", 231.784, 83.440], ["M7", 231.784, 120.525], ["M7", 231.784, 157.609], ["M7", 231.784, 194.694], ["M7", 231.784, 231.778], ["M7", 231.784, 268.863], ["M7", 231.784, 305.947], ["M7", 231.784, 343.032], ["M7", 231.784, 380.116], ["M7", 231.784, 417.201], ["M7", 231.784, 454.285], ["M7", 231.784, 491.370], ["M7", 231.784, 528.454], ["M7", 231.784, 565.539], ["M7", 231.784, 602.623], ["M7", 231.784, 639.708], ["M7", 231.784, 676.792], ["M7", 231.784, 713.877],
    ["M7", 241.784, 9.271], ["M7", 241.784, 46.356], ["M7", 241.784, 83.440], ["M7", 241.784, 120.525], ["M7", 241.784, 157.609], ["M7", 241.784, 194.694], ["M7", 241.784, 231.778], ["M7", 241.784, 268.863], ["M7", 241.784, 305.947], ["M7", 241.784, 343.032], ["M7", 241.784, 380.116], ["M7", 241.784, 417.201], ["M7", 241.784, 454.285], ["M7", 241.784, 491.370], ["M7", 241.784, 528.454], ["M7", 241.784, 565.539], ["M7", 241.784, 602.623], ["M7", 241.784, 639.708], ["M7", 241.784, 676.792], ["M7", 241.784, 713.877],
    ["M7", 251.560, 9.271], ["M7", 251.560, 46.356], ["M7", 251.560, 83.440], ["M7", 251.560, 120.525], ["M7", 251.560, 157.609], ["M7", 251.560, 194.694], ["M7", 251.560, 231.778], ["M7", 251.560, 268.863], ["M7", 251.560, 305.947], ["M7", 251.560, 343.032], ["M7", 251.560, 380.116], ["M7", 251.560, 417.201], ["M7", 251.560, 454.285], ["M7", 251.560, 491.370], ["M7", 251.560, 528.454], ["M7", 251.560, 565.539], ["M7", 251.560, 602.623], ["M7", 251.560, 639.708], ["M7", 251.560, 676.792], ["M7", 251.560, 713.877],
    ["M7", 261.560, 9.271], ["M7", 261.560, 46.356], ["M7", 261.560, 83.440], ["M7", 261.560, 120.525], ["M7", 261.560, 157.609], ["M7", 261.560, 194.694], ["M7", 261.560, 231.778], ["M7", 261.560, 268.863], ["M7", 261.560, 305.947], ["M7", 261.560, 343.032], ["M7", 261.560, 380.116], ["M7", 261.560, 417.201], ["M7", 261.560, 454.285], ["M7", 261.560, 491.370], ["M7", 261.560, 528.454], ["M7", 261.560, 565.539], ["M7", 261.560, 602.623], ["M7", 261.560, 639.708], ["M7", 261.560, 676.792], ["M7", 261.560, 713.877],
    ["M7", 271.336, 9.271], ["M7", 271.336, 46.356], ["M7", 271.336, 83.440], ["M7", 271.336, 120.525], ["M7", 271.336, 157.609], ["M7", 271.336, 194.694], ["M7", 271.336, 231.778], ["M7", 271.336, 268.863], ["M7", 271.336, 305.947], ["M7", 271.336, 343.032], ["M7", 271.336, 380.116], ["M7", 271.336, 417.201], ["M7", 271.336, 454.285], ["M7", 271.336, 491.370], ["M7", 271.336, 528.454], ["M7", 271.336, 565.539], ["M7", 271.336, 602.623], ["M7", 271.336, 639.708], ["M7", 271.336, 676.792], ["M7", 271.336, 713.877],
    ["M7", 281.336, 9.271], ["M7", 281.336, 46.356], ["M7", 281.336, 83.440], ["M7", 281.336, 120.525], ["M7", 281.336, 157.609], ["M7", 281.336, 194.694], ["M7", 281.336, 231.778], ["M7", 281.336, 268.863], ["M7", 281.336, 305.947], ["M7", 281.336, 343.032], ["M7", 281.336, 380.116], ["M7", 281.336, 417.201], ["M7", 281.336, 454.285], ["M7", 281.336, 491.370], ["M7", 281.336, 528.454], ["M7", 281.336, 565.539], ["M7", 281.336, 602.623], ["M7", 281.336, 639.708], ["M7", 281.336, 676.792], ["M7", 281.336, 713.877],
    ["M7", 291.112, 9.271], ["M7", 291.112, 46.356], ["M7", 291.112, 83.440], ["M7", 291.112, 120.525], ["M7", 291.112, 157.609], ["M7", 291.112, 194.694], ["M7", 291.112, 231.778], ["M7", 291.112, 268.863], ["M7", 291.112, 305.947], ["M7", 291.112, 343.032], ["M7", 291.112, 380.116], ["M7", 291.112, 417.201], ["M7", 291.112, 454.285], ["M7", 291.112, 491.370], ["M7", 291.112, 528.454], ["M7", 291.112, 565.539], ["M7", 291.112, 602.623], ["M7", 291.112, 639.708], ["M7", 291.112, 676.792], ["M7", 291.112, 713.877],
    ["M7", 301.112, 9.271], ["M7", 301.112, 46.356], ["M7", 301.112, 83.440], ["M7", 301.112, 120.525], ["M7", 301.112, 157.609], ["M7", 301.112, 194.694], ["M7", 301.112, 231.778], ["M7", 301.112, 268.863], ["M7", 301.112, 305.947], ["M7", 301.112, 343.032], ["M7", 301.112, 380.116], ["M7", 301.112, 417.201], ["M7", 301.112, 454.285], ["M7", 301.112, 491.370], ["M7", 301.112, 528.454], ["M7", 301.112, 565.539], ["M7", 301.112, 602.623], ["M7", 301.112, 639.708], ["M7", 301.112, 676.792], ["M7", 301.112, 713.877],
    ["M7", 310.888, 9.271], ["M7", 310.888, 46.356], ["M7", 310.888, 83.440], ["M7", 310.888, 120.525], ["M7", 310.888, 157.609], ["M7", 310.888, 194.694], ["M7", 310.888, 231.778], ["M7", 310.888, 268.863], ["M7", 310.888, 305.947], ["M7", 310.888, 343.032], ["M7", 310.888, 380.116], ["M7", 310.888, 417.201], ["M7", 310.888, 454.285], ["M7", 310.888, 491.370], ["M7", 310.888, 528.454], ["M7", 310.888, 565.539], ["M7", 310.888, 602.623], ["M7", 310.888, 639.708], ["M7", 310.888, 676.792], ["M7", 310.888, 713.877],
    ["M7", 320.888, 9.271], ["M7", 320.888, 46.356], ["M7", 320.888, 83.440], ["M7", 320.888, 120.525], ["M7", 320.888, 157.609], ["M7", 320.888, 194.694], ["M7", 320.888, 231.778], ["M7", 320.888, 268.863], ["M7", 320.888, 305.947], ["M7", 320.888, 343.032], ["M7", 320.888, 380.116], ["M7", 320.888, 417.201], ["M7", 320.888, 454.285], ["M7", 320.888, 491.370], ["M7", 320.888, 528.454], ["M7", 320.888, 565.539], ["M7", 320.888, 602.623], ["M7", 320.888, 639.708], ["M7", 320.888, 676.792], ["M7", 320.888, 713.877],
    ["M7", 330.664, 9.271], ["M7", 330.664, 46.356], ["M7", 330.664, 83.440], ["M7", 330.664, 120.525], ["M7", 330.664, 157.609], ["M7", 330.664, 194.694], ["M7", 330.664, 231.778], ["M7", 330.664, 268.863], ["M7", 330.664, 305.947], ["M7", 330.664, 343.032], ["M7", 330.664, 380.116], ["M7", 330.664, 417.201], ["M7", 330.664, 454.285], ["M7", 330.664, 491.370], ["M7", 330.664, 528.454], ["M7", 330.664, 565.539], ["M7", 330.664, 602.623], ["M7", 330.664, 639.708], ["M7", 330.664, 676.792], ["M7", 330.664, 713.877],
    ["M7", 340.664, 9.271], ["M7", 340.664, 46.356], ["M7", 340.664, 83.440], ["M7", 340.664, 120.525], ["M7", 340.664, 157.609], ["M7", 340.664, 194.694], ["M7", 340.664, 231.778], ["M7", 340.664, 268.863], ["M7", 340.664, 305.947], ["M7", 340.664, 343.032], ["M7", 340.664, 380.116], ["M7", 340.664, 417.201], ["M7", 340.664, 454.285], ["M7", 340.664, 491.370], ["M7", 340.664, 528.454], ["M7", 340.664, 565.539], ["M7", 340.664, 602.623], ["M7", 340.664, 639.708], ["M7", 340.664, 676.792], ["M7", 340.664, 713.877],
    ["M7", 350.440, 9.271], ["M7", 350.440, 46.356], ["M7", 350.440, 83.440], ["M7", 350.440, 120.525], ["M7", 350.440, 157.609], ["M7", 350.440, 194.694], ["M7", 350.440, 231.778], ["M7", 350.440, 268.863], ["M7", 350.440, 305.947], ["M7", 350.440, 343.032], ["M7", 350.440, 380.116], ["M7", 350.440, 417.201], ["M7", 350.440, 454.285], ["M7", 350.440, 491.370], ["M7", 350.440, 528.454], ["M7", 350.440, 565.539], ["M7", 350.440, 602.623], ["M7", 350.440, 639.708], ["M7", 350.440, 676.792], ["M7", 350.440, 713.877],
]
sources.VSS = [
    ["M7", 5.528, 27.813], ["M7", 5.528, 64.898], ["M7", 5.528, 101.982], ["M7", 5.528, 139.067], ["M7", 5.528, 176.151], ["M7", 5.528, 213.236], ["M7", 5.528, 250.320], ["M7", 5.528, 287.405], ["M7", 5.528, 324.489], ["M7", 5.528, 361.574], ["M7", 5.528, 398.658], ["M7", 5.528, 435.743], ["M7", 5.528, 472.827], ["M7", 5.528, 509.912], ["M7", 5.528, 546.996], ["M7", 5.528, 584.081], ["M7", 5.528, 621.165], ["M7", 5.528, 658.250], ["M7", 5.528, 695.334], ["M7", 5.528, 732.419],
    ["M7", 15.304, 27.813], ["M7", 15.304, 64.898], ["M7", 15.304, 101.982], ["M7", 15.304, 139.067], ["M7", 15.304, 176.151], ["M7", 15.304, 213.236], ["M7", 15.304, 250.320], ["M7", 15.304, 287.405], ["M7", 15.304, 324.489], ["M7", 15.304, 361.574], ["M7", 15.304, 398.658], ["M7", 15.304, 435.743], ["M7", 15.304, 472.827], ["M7", 15.304, 509.912], ["M7", 15.304, 546.996], ["M7", 15.304, 584.081], ["M7", 15.304, 621.165], ["M7", 15.304, 658.250], ["M7", 15.304, 695.334], ["M7", 15.304, 732.419],
    ["M7", 25.304, 27.813], ["M7", 25.304, 64.898], ["M7", 25.304, 101.982], ["M7", 25.304, 139.067], ["M7", 25.304, 176.151], ["M7", 25.304, 213.236], ["M7", 25.304, 250.320], ["M7", 25.304, 287.405], ["M7", 25.304, 324.489], ["M7", 25.304, 361.574], ["M7", 25.304, 398.658], ["M7", 25.304, 435.743], ["M7", 25.304, 472.827], ["M7", 25.304, 509.912], ["M7", 25.304, 546.996], ["M7", 25.304, 584.081], ["M7", 25.304, 621.165], ["M7", 25.304, 658.250], ["M7", 25.304, 695.334], ["M7", 25.304, 732.419],
    ["M7", 35.080, 27.813], ["M7", 35.080, 64.898], ["M7", 35.080, 101.982], ["M7", 35.080, 139.067], ["M7", 35.080, 176.151], ["M7", 35.080, 213.236], ["M7", 35.080, 250.320], ["M7", 35.080, 287.405], ["M7", 35.080, 324.489], ["M7", 35.080, 361.574], ["M7", 35.080, 398.658], ["M7", 35.080, 435.743], ["M7", 35.080, 472.827], ["M7", 35.080, 509.912], ["M7", 35.080, 546.996], ["M7", 35.080, 584.081], ["M7", 35.080, 621.165], ["M7", 35.080, 658.250], ["M7", 35.080, 695.334], ["M7", 35.080, 732.419],
    ["M7", 45.080, 27.813], ["M7", 45.080, 64.898], ["M7", 45.080, 101.982], ["M7", 45.080, 139.067], ["M7", 45.080, 176.151], ["M7", 45.080, 213.236], ["M7", 45.080, 250.320], ["M7", 45.080, 287.405], ["M7", 45.080, 324.489], ["M7", 45.080, 361.574], ["M7", 45.080, 398.658], ["M7", 45.080, 435.743], ["M7", 45.080, 472.827], ["M7", 45.080, 509.912], ["M7", 45.080, 546.996], ["M7", 45.080, 584.081], ["M7", 45.080, 621.165], ["M7", 45.080, 658.250], ["M7", 45.080, 695.334], ["M7", 45.080, 732.419],
    ["M7", 54.856, 27.813], ["M7", 54.856, 64.898], ["M7", 54.856, 101.982], ["M7", 54.856, 139.067], ["M7", 54.856, 176.151], ["M7", 54.856, 213.236], ["M7", 54.856, 250.320], ["M7", 54.856, 287.405], ["M7", 54.856, 324.489], ["M7", 54.856, 361.574], ["M7", 54.856, 398.658], ["M7", 54.856, 435.743], ["M7", 54.856, 472.827], ["M7", 54.856, 509.912], ["M7", 54.856, 546.996], ["M7", 54.856, 584.081], ["M7", 54.856, 621.165], ["M7", 54.856, 658.250], ["M7", 54.856, 695.334], ["M7", 54.856, 732.419],
    ["M7", 64.856, 27.813], ["M7", 64.856, 64.898], ["M7", 64.856, 101.982], ["M7", 64.856, 139.067], ["M7", 64.856, 176.151], ["M7", 64.856, 213.236], ["M7", 64.856, 250.320], ["M7", 64.856, 287.405], ["M7", 64.856, 324.489], ["M7", 64.856, 361.574], ["M7", 64.856, 398.658], ["M7", 64.856, 435.743], ["M7", 64.856, 472.827], ["M7", 64.856, 509.912], ["M7", 64.856, 546.996], ["M7", 64.856, 584.081], ["M7", 64.856, 621.165], ["M7", 64.856, 658.250], ["M7", 64.856, 695.334], ["M7", 64.856, 732.419],
    ["M7", 74.632, 27.813], ["M7", 74.632, 64.898], ["M7", 74.632, 101.982], ["M7", 74.632, 139.067], ["M7", 74.632, 176.151], ["M7", 74.632, 213.236], ["M7", 74.632, 250.320], ["M7", 74.632, 287.405], ["M7", 74.632, 324.489], ["M7", 74.632, 361.574], ["M7", 74.632, 398.658], ["M7", 74.632, 435.743], ["M7", 74.632, 472.827], ["M7", 74.632, 509.912], ["M7", 74.632, 546.996], ["M7", 74.632, 584.081], ["M7", 74.632, 621.165], ["M7", 74.632, 658.250], ["M7", 74.632, 695.334], ["M7", 74.632, 732.419],
    ["M7", 84.632, 27.813], ["M7", 84.632, 64.898], ["M7", 84.632, 101.982], ["M7", 84.632, 139.067], ["M7", 84.632, 176.151], ["M7", 84.632, 213.236], ["M7", 84.632, 250.320], ["M7", 84.632, 287.405], ["M7", 84.632, 324.489], ["M7", 84.632, 361.574], ["M7", 84.632, 398.658], ["M7", 84.632, 435.743], ["M7", 84.632, 472.827], ["M7", 84.632, 509.912], ["M7", 84.632, 546.996], ["M7", 84.632, 584.081], ["M7", 84.632, 621.165], ["M7", 84.632, 658.250], ["M7", 84.632, 695.334], ["M7", 84.632, 732.419],
    ["M7", 94.408, 27.813], ["M7", 94.408, 64.898], ["M7", 94.408, 101.982], ["M7", 94.408, 139.067], ["M7", 94.408, 176.151], ["M7", 94.408, 213.236], ["M7", 94.408, 250.320], ["M7", 94.408, 287.405], ["M7", 94.408, 324.489], ["M7", 94.408, 361.574], ["M7", 94.408, 398.658], ["M7", 94.408, 435.743], ["M7", 94.408, 472.827], ["M7", 94.408, 509.912], ["M7", 94.408, 546.996], ["M7", 94.408, 584.081], ["M7", 94.408, 621.165], ["M7", 94.408, 658.250], ["M7", 94.408, 695.334], ["M7", 94.408, 732.419],
    ["M7", 104.408, 27.813], ["M7", 104.408, 64.898], ["M7", 104.408, 101.982], ["M7", 104.408, 139.067], ["M7", 104.408, 176.151], ["M7", 104.408, 213.236], ["M7", 104.408, 250.320], ["M7", 104.408, 287.405], ["M7", 104.408, 324.489], ["M7", 104.408, 361.574], ["M7", 104.408, 398.658], ["M7", 104.408, 435.743], ["M7", 104.408, 472.827], ["M7", 104.408, 509.912], ["M7", 104.408, 546.996], ["M7", 104.408, 584.081], ["M7", 104.408, 621.165], ["M7", 104.408, 658.250], ["M7", 104.408, 695.334], ["M7", 104.408, 732.419],
    ["M7", 114.184, 27.813], ["M7", 114.184, 64.898], ["M7", 114.184, 101.982], ["M7", 114.184, 139.067], ["M7", 114.184, 176.151], ["M7", 114.184, 213.236], ["M7", 114.184, 250.320], ["M7", 114.184, 287.405], ["M7", 114.184, 324.489], ["M7", 114.184, 361.574], ["M7", 114.184, 398.658], ["M7", 114.184, 435.743], ["M7", 114.184, 472.827], ["M7", 114.184, 509.912], ["M7", 114.184, 546.996], ["M7", 114.184, 584.081], ["M7", 114.184, 621.165], ["M7", 114.184, 658.250], ["M7", 114.184, 695.334], ["M7", 114.184, 732.419],
    ["M7", 124.184, 27.813], ["M7", 124.184, 64.898], ["M7", 124.184, 101.982], ["M7", 124.184, 139.067], ["M7", 124.184, 176.151], ["M7", 124.184, 213.236], ["M7", 124.184, 250.320], ["M7", 124.184, 287.405], ["M7", 124.184, 324.489], ["M7", 124.184, 361.574], ["M7", 124.184, 398.658], ["M7", 124.184, 435.743], ["M7", 124.184, 472.827], ["M7", 124.184, 509.912], ["M7", 124.184, 546.996], ["M7", 124.184, 584.081], ["M7", 124.184, 621.165], ["M7", 124.184, 658.250], ["M7", 124.184, 695.334], ["M7", 124.184, 732.419],
    ["M7", 133.960, 27.813], ["M7", 133.960, 64.898], ["M7", 133.960, 101.982], ["M7", 133.960, 139.067], ["M7", 133.960, 176.151], ["M7", 133.960, 213.236], ["M7", 133.960, 250.320], ["M7", 133.960, 287.405], ["M7", 133.960, 324.489], ["M7", 133.960, 361.574], ["M7", 133.960, 398.658], ["M7", 133.960, 435.743], ["M7", 133.960, 472.827], ["M7", 133.960, 509.912], ["M7", 133.960, 546.996], ["M7", 133.960, 584.081], ["M7", 133.960, 621.165], ["M7", 133.960, 658.250], ["M7", 133.960, 695.334], ["M7", 133.960, 732.419],
    ["M7", 143.960, 27.813], ["M7", 143.960, 64.898], ["M7", 143.960, 101.982], ["M7", 143.960, 139.067], ["M7", 143.960, 176.151], ["M7", 143.960, 213.236], ["M7", 143.960, 250.320], ["M7", 143.960, 287.405], ["M7", 143.960, 324.489], ["M7", 143.960, 361.574], ["M7", 143.960, 398.658], ["M7", 143.960, 435.743], ["M7", 143.960, 472.827], ["M7", 143.960, 509.912], ["M7", 143.960, 546.996], ["M7", 143.960, 584.081], ["M7", 143.960, 621.165], ["M7", 143.960, 658.250], ["M7", 143.960, 695.334], ["M7", 143.960, 732.419],
    ["M7", 153.736, 27.813], ["M7", 153.736, 64.898], ["M7", 153.736, 101.982], ["M7", 153.736, 139.067], ["M7", 153.736, 176.151], ["M7", 153.736, 213.236], ["M7", 153.736, 250.320], ["M7", 153.736, 287.405], ["M7", 153.736, 324.489], ["M7", 153.736, 361.574], ["M7", 153.736, 398.658], ["M7", 153.736, 435.743], ["M7", 153.736, 472.827], ["M7", 153.736, 509.912], ["M7", 153.736, 546.996], ["M7", 153.736, 584.081], ["M7", 153.736, 621.165], ["M7", 153.736, 658.250], ["M7", 153.736, 695.334], ["M7", 153.736, 732.419],
    ["M7", 163.736, 27.813], ["M7", 163.736, 64.898], ["M7", 163.736, 101.982], ["M7", 163.736, 139.067], ["M7", 163.736, 176.151], ["M7", 163.736, 213.236], ["M7", 163.736, 250.320], ["M7", 163.736, 287.405], ["M7", 163.736, 324.489], ["M7", 163.736, 361.574], ["M7", 163.736, 398.658], ["M7", 163.736, 435.743], ["M7", 163.736, 472.827], ["M7", 163.736, 509.912], ["M7", 163.736, 546.996], ["M7", 163.736, 584.081], ["M7", 163.736, 621.165], ["M7", 163.736, 658.250], ["M7", 163.736, 695.334], ["M7", 163.736, 732.419],
    ["M7", 173.512, 27.813], ["M7", 173.512, 64.898], ["M7", 173.512, 101.982], ["M7", 173.512, 139.067], ["M7", 173.512, 176.151], ["M7", 173.512, 213.236], ["M7", 173.512, 250.320], ["M7", 173.512, 287.405], ["M7", 173.512, 324.489], ["M7", 173.512, 361.574], ["M7", 173.512, 398.658], ["M7", 173.512, 435.743], ["M7", 173.512, 472.827], ["M7", 173.512, 509.912], ["M7", 173.512, 546.996], ["M7", 173.512, 584.081], ["M7", 173.512, 621.165], ["M7", 173.512, 658.250], ["M7", 173.512, 695.334], ["M7", 173.512, 732.419],
    ["M7", 183.512, 27.813], ["M7", 183.512, 64.898], ["M7", 183.512, 101.982], ["M7", 183.512, 139.067], ["M7", 183.512, 176.151], ["M7", 183.512, 213.236], ["M7", 183.512, 250.320], ["M7", 183.512, 287.405], ["M7", 183.512, 324.489], ["M7", 183.512, 361.574], ["M7", 183.512, 398.658], ["M7", 183.512, 435.743], ["M7", 183.512, 472.827], ["M7", 183.512, 509.912], ["M7", 183.512, 546.996], ["M7", 183.512, 584.081], ["M7", 183.512, 621.165], ["M7", 183.512, 658.250], ["M7", 183.512, 695.334], ["M7", 183.512, 732.419],
    ["M7", 193.288, 27.813], ["M7", 193.288, 64.898], ["M7", 193.288, 101.982], ["M7", 193.288, 139.067], ["M7", 193.288, 176.151], ["M7", 193.288, 213.236], ["M7", 193.288, 250.320], ["M7", 193.288, 287.405], ["M7", 193.288, 324.489], ["M7", 193.288, 361.574], ["M7", 193.288, 398.658], ["M7", 193.288, 435.743], ["M7", 193.288, 472.827], ["M7", 193.288, 509.912], ["M7", 193.288, 546.996], ["M7", 193.288, 584.081], ["M7", 193.288, 621.165], ["M7", 193.288, 658.250], ["M7", 193.288, 695.334], ["M7", 193.288, 732.419],
    ["M7", 203.288, 27.813], ["M7", 203.288, 64.898], ["M7", 203.288, 101.982], ["M7", 203.288, 139.067], ["M7", 203.288, 176.151], ["M7", 203.288, 213.236], ["M7", 203.288, 250.320], ["M7", 203.288, 287.405], ["M7", 203.288, 324.489], ["M7", 203.288, 361.574], ["M7", 203.288, 398.658], ["M7", 203.288, 435.743], ["M7", 203.288, 472.827], ["M7", 203.288, 509.912], ["M7", 203.288, 546.996], ["M7", 203.288, 584.081], ["M7", 203.288, 621.165], ["M7", 203.288, 658.250], ["M7", 203.288, 695.334], ["M7", 203.288, 732.419],
    ["M7", 213.064, 27.813], ["M7", 213.064, 64.898], ["M7", 213.064, 101.982], ["M7", 213.064, 139.067], ["M7", 213.064, 176.151], ["M7", 213.064, 213.236], ["M7", 213.064, 250.320], ["M7", 213.064, 287.405], ["M7", 213.064, 324.489], ["M7", 213.064, 361.574], ["M7", 213.064, 398.658], ["M7", 213.064, 435.743], ["M7", 213.064, 472.827], ["M7", 213.064, 509.912], ["M7", 213.064, 546.996], ["M7", 213.064, 584.081], ["M7", 213.064, 621.165], ["M7", 213.064, 658.250], ["M7", 213.064, 695.334], ["M7", 213.064, 732.419],
    ["M7", 223.064, 27.813], ["M7", 223.064, 64.898], ["M7", 223.064, 101.982], ["M7", 223.064, 139.067], ["M7", 223.064, 176.151], ["M7", 223.064, 213.236], ["M7", 223.064, 250.320], ["M7", 223.064, 287.405], ["M7", 223.064, 324.489], ["M7", 223.064, 361.574], ["M7", 223.064, 398.658], ["M7", 223.064, 435.743], ["M7", 223.064, 472.827], ["M7", 223.064, 509.912], ["M7", 223.064, 546.996], ["M7", 223.064, 584.081], ["M7", 223.064, 621.165], ["M7", 223.064, 658.250], ["M7", 223.064, 695.334], ["M7", 223.064, 732.419],
    ["M7", 232.840, 27.813], ["M7", 232.840, 64.898], ["M7", 232.840, 101.982], ["M7", 232.840, 139.067], ["M7", 232.840, 176.151], ["M7", 232.840, 213.236], ["M7", 232.840, 250.320], ["M7", 232.840, 287.405], ["M7", 232.840, 324.489], ["M7", 232.840, 361.574], ["M7", 232.840, 398.658], ["M7", 232.840, 435.743], ["M7", 232.840, 472.827], ["M7", 232.840, 509.912], ["M7", 232.840, 546.996], ["M7", 232.840, 584.081], ["M7", 232.840, 621.165], ["M7", 232.840, 658.250], ["M7", 232.840, 695.334], ["M7", 232.840, 732.419],
    ["M7", 242.840, 27.813], ["M7", 242.840, 64.898], ["M7", 242.840, 101.982], ["M7", 242.840, 139.067], ["M7", 242.840, 176.151], ["M7", 242.840, 213.236], ["M7", 242.840, 250.320], ["M7", 242.840, 287.405], ["M7", 242.840, 324.489], ["M7", 242.840, 361.574], ["M7", 242.840, 398.658], ["M7", 242.840, 435.743], ["M7", 242.840, 472.827], ["M7", 242.840, 509.912], ["M7", 242.840, 546.996], ["M7", 242.840, 584.081], ["M7", 242.840, 621.165], ["M7", 242.840, 658.250], ["M7", 242.840, 695.334], ["M7", 242.840, 732.419],
    ["M7", 252.616, 27.813], ["M7", 252.616, 64.898], ["M7", 252.616, 101.982], ["M7", 252.616, 139.067], ["M7", 252.616, 176.151], ["M7", 252.616, 213.236], ["M7", 252.616, 250.320], ["M7", 252.616, 287.405], ["M7", 252.616, 324.489], ["M7", 252.616, 361.574], ["M7", 252.616, 398.658], ["M7", 252.616, 435.743], ["M7", 252.616, 472.827], ["M7", 252.616, 509.912], ["M7", 252.616, 546.996], ["M7", 252.616, 584.081], ["M7", 252.616, 621.165], ["M7", 252.616, 658.250], ["M7", 252.616, 695.334], ["M7", 252.616, 732.419],
    ["M7", 262.616, 27.813], ["M7", 262.616, 64.898], ["M7", 262.616, 101.982], ["M7", 262.616, 139.067], ["M7", 262.616, 176.151], ["M7", 262.616, 213.236], ["M7", 262.616, 250.320], ["M7", 262.616, 287.405], ["M7", 262.616, 324.489], ["M7", 262.616, 361.574], ["M7", 262.616, 398.658], ["M7", 262.616, 435.743], ["M7", 262.616, 472.827], ["M7", 262.616, 509.912], ["M7", 262.616, 546.996], ["M7", 262.616, 584.081], ["M7", 262.616, 621.165], ["M7", 262.616, 658.250], ["M7", 262.616, 695.334], ["M7", 262.616, 732.419],
    ["M7", 272.392, 27.813], ["M7", 272.392, 64.898], ["M7", 272.392, 101.982], ["M7", 272.392, 139.067], ["M7", 272.392, 176.151], ["M7", 272.392, 213.236], ["M7", 272.392, 250.320], ["M7", 272.392, 287.405], ["M7", 272.392, 324.489], ["M7", 272.392, 361.574], ["M7", 272.392, 398.658], ["M7", 272.392, 435.743], ["M7", 272.392, 472.827], ["M7", 272.392, 509.912], ["M7", 272.392, 546.996], ["M7", 272.392, 584.081], ["M7", 272.392, 621.165], ["M7", 272.392, 658.250], ["M7", 272.392, 695.334], ["M7", 272.392, 732.419],
    ["M7", 282.392, 27.813], ["M7", 282.392, 64.898], ["M7", 282.392, 101.982], ["M7", 282.392, 139.067], ["M7", 282.392, 176.151], ["M7", 282.392, 213.236], ["M7", 282.392, 250.320], ["M7", 282.392, 287.405], ["M7", 282.392, 324.489], ["M7", 282.392, 361.574], ["M7", 282.392, 398.658], ["M7", 282.392, 435.743], ["M7", 282.392, 472.827], ["M7", 282.392, 509.912], ["M7", 282.392, 546.996], ["M7", 282.392, 584.081], ["M7", 282.392, 621.165], ["M7", 282.392, 658.250], ["M7", 282.392, 695.334], ["M7", 282.392, 732.419],
    ["M7", 292.168, 27.813], ["M7", 292.168, 64.898], ["M7", 292.168, 101.982], ["M7", 292.168, 139.067], ["M7", 292.168, 176.151], ["M7", 292.168, 213.236], ["M7", 292.168, 250.320], ["M7", 292.168, 287.405], ["M7", 292.168, 324.489], ["M7", 292.168, 361.574], ["M7", 292.168, 398.658], ["M7", 292.168, 435.743], ["M7", 292.168, 472.827], ["M7", 292.168, 509.912], ["M7", 292.168, 546.996], ["M7", 292.168, 584.081], ["M7", 292.168, 621.165], ["M7", 292.168, 658.250], ["M7", 292.168, 695.334], ["M7", 292.168, 732.419],
    ["M7", 302.168, 27.813], ["M7", 302.168, 64.898], ["M7", 302.168, 101.982], ["M7", 302.168, 139.067], ["M7", 302.168, 176.151], ["M7", 302.168, 213.236], ["M7", 302.168, 250.320], ["M7", 302.168, 287.405], ["M7", 302.168, 324.489], ["M7", 302.168, 361.574], ["M7", 302.168, 398.658], ["M7", 302.168, 435.743], ["M7", 302.168, 472.827], ["M7", 302.168, 509.912], ["M7", 302.168, 546.996], ["M7", 302.168, 584.081], ["M7", 302.168, 621.165], ["M7", 302.168, 658.250], ["M7", 302.168, 695.334], ["M7", 302.168, 732.419],
    ["M7", 311.944, 27.813], ["M7", 311.944, 64.898], ["M7", 311.944, 101.982], ["M7", 311.944, 139.067], ["M7", 311.944, 176.151], ["M7", 311.944, 213.236], ["M7", 311.944, 250.320], ["M7", 311.944, 287.405], ["M7", 311.944, 324.489], ["M7", 311.944, 361.574], ["M7", 311.944, 398.658], ["M7", 311.944, 435.743], ["M7", 311.944, 472.827], ["M7", 311.944, 509.912], ["M7", 311.944, 546.996], ["M7", 311.944, 584.081], ["M7", 311.944, 621.165], ["M7", 311.944, 658.250], ["M7", 311.944, 695.334], ["M7", 311.944, 732.419],
    ["M7", 321.944, 27.813], ["M7", 321.944, 64.898], ["M7", 321.944, 101.982], ["M7", 321.944, 139.067], ["M7", 321.944, 176.151], ["M7", 321.944, 213.236], ["M7", 321.944, 250.320], ["M7", 321.944, 287.405], ["M7", 321.944, 324.489], ["M7", 321.944, 361.574], ["M7", 321.944, 398.658], ["M7", 321.944, 435.743], ["M7", 321.944, 472.827], ["M7", 321.944, 509.912], ["M7", 321.944, 546.996], ["M7", 321.944, 584.081], ["M7", 321.944, 621.165], ["M7", 321.944, 658.250], ["M7", 321.944, 695.334], ["M7", 321.944, 732.419],
    ["M7", 331.720, 27.813], ["M7", 331.720, 64.898], ["M7", 331.720, 101.982], ["M7", 331.720, 139.067], ["M7", 331.720, 176.151], ["M7", 331.720, 213.236], ["M7", 331.720, 250.320], ["M7", 331.720, 287.405], ["M7", 331.720, 324.489], ["M7", 331.720, 361.574], ["M7", 331.720, 398.658], ["M7", 331.720, 435.743], ["M7", 331.720, 472.827], ["M7", 331.720, 509.912], ["M7", 331.720, 546.996], ["M7", 331.720, 584.081], ["M7", 331.720, 621.165], ["M7", 331.720, 658.250], ["M7", 331.720, 695.334], ["M7", 331.720, 732.419],
    ["M7", 341.720, 27.813], ["M7", 341.720, 64.898], ["M7", 341.720, 101.982], ["M7", 341.720, 139.067], ["M7", 341.720, 176.151], ["M7", 341.720, 213.236], ["M7", 341.720, 250.320], ["M7", 341.720, 287.405], ["M7", 341.720, 324.489], ["M7", 341.720, 361.574], ["M7", 341.720, 398.658], ["M7", 341.720, 435.743], ["M7", 341.720, 472.827], ["M7", 341.720, 509.912], ["M7", 341.720, 546.996], ["M7", 341.720, 584.081], ["M7", 341.720, 621.165], ["M7", 341.720, 658.250], ["M7", 341.720, 695.334], ["M7", 341.720, 732.419],
    ["M7", 351.496, 27.813], ["M7", 351.496, 64.898], ["M7", 351.496, 101.982], ["M7", 351.496, 139.067], ["M7", 351.496, 176.151], ["M7", 351.496, 213.236], ["M7", 351.496, 250.320], ["M7", 351.496, 287.405], ["M7", 351.496, 324.489], ["M7", 351.496, 361.574], ["M7", 351.496, 398.658], ["M7", 351.496, 435.743], ["M7", 351.496, 472.827], ["M7", 351.496, 509.912], ["M7", 351.496, 546.996], ["M7", 351.496, 584.081], ["M7", 351.496, 621.165], ["M7", 351.496, 658.250], ["M7", 351.496, 695.334], ["M7", 351.496, 732.419],
]

# Unit top with its eight hardened stage partitions
include = "signoff/emlu_top.limits.toml"
design = "design.json"

[files]
synth = "build/emlu_top/1_synth.v"
def = "build/emlu_top/6_eco.def"
gds = "build/emlu_top/emlu_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/emlu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/emlu_top_shift.sdc"]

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
lef = "build/emlu_stage/emlu_stage.lef"
lib = { slow = "build/emlu_stage/emlu_stage_SS.lib", typical = "build/emlu_stage/emlu_stage_TT.lib", fast = "build/emlu_stage/emlu_stage_FF.lib" }
gds = "build/emlu_stage/emlu_stage.gds"
report = "build/signoff_stage/report.json"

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

# Feed points where the chip's M8 supply straps cross our M7 straps. We take the chip's straps as
# one VDD and one VSS every twentieth of the unit's height, VSS half a pitch above VDD. Each line
# holds one of the M7 straps of its net, from west to east. The lines below are generated:
# written by scripts/power_sources.py from build/emlu_top/2_floorplan.def: 34 M7 straps of each net, chip straps every 37.085 um
[power]
sources.VDD = [
    ["M7", 16.248, 9.271], ["M7", 16.248, 46.356], ["M7", 16.248, 83.440], ["M7", 16.248, 120.525], ["M7", 16.248, 157.609], ["M7", 16.248, 194.694], ["M7", 16.248, 231.778], ["M7", 16.248, 268.863], ["M7", 16.248, 305.947], ["M7", 16.248, 343.032], ["M7", 16.248, 380.116], ["M7", 16.248, 417.201], ["M7", 16.248, 454.285], ["M7", 16.248, 491.370], ["M7", 16.248, 528.454], ["M7", 16.248, 565.539], ["M7", 16.248, 602.623], ["M7", 16.248, 639.708], ["M7", 16.248, 676.792], ["M7", 16.248, 713.877],
    ["M7", 22.248, 9.271], ["M7", 22.248, 46.356], ["M7", 22.248, 83.440], ["M7", 22.248, 120.525], ["M7", 22.248, 157.609], ["M7", 22.248, 194.694], ["M7", 22.248, 231.778], ["M7", 22.248, 268.863], ["M7", 22.248, 305.947], ["M7", 22.248, 343.032], ["M7", 22.248, 380.116], ["M7", 22.248, 417.201], ["M7", 22.248, 454.285], ["M7", 22.248, 491.370], ["M7", 22.248, 528.454], ["M7", 22.248, 565.539], ["M7", 22.248, 602.623], ["M7", 22.248, 639.708], ["M7", 22.248, 676.792], ["M7", 22.248, 713.877],
    ["M7", 36.024, 9.271], ["M7", 36.024, 46.356], ["M7", 36.024, 83.440], ["M7", 36.024, 120.525], ["M7", 36.024, 157.609], ["M7", 36.024, 194.694], ["M7", 36.024, 231.778], ["M7", 36.024, 268.863], ["M7", 36.024, 305.947], ["M7", 36.024, 343.032], ["M7", 36.024, 380.116], ["M7", 36.024, 417.201], ["M7", 36.024, 454.285], ["M7", 36.024, 491.370], ["M7", 36.024, 528.454], ["M7", 36.024, 565.539], ["M7", 36.024, 602.623], ["M7", 36.024, 639.708], ["M7", 36.024, 676.792], ["M7", 36.024, 713.877],
    ["M7", 42.024, 9.271], ["M7", 42.024, 46.356], ["M7", 42.024, 83.440], ["M7", 42.024, 120.525], ["M7", 42.024, 157.609], ["M7", 42.024, 194.694], ["M7", 42.024, 231.778], ["M7", 42.024, 268.863], ["M7", 42.024, 305.947], ["M7", 42.024, 343.032], ["M7", 42.024, 380.116], ["M7", 42.024, 417.201], ["M7", 42.024, 454.285], ["M7", 42.024, 491.370], ["M7", 42.024, 528.454], ["M7", 42.024, 565.539], ["M7", 42.024, 602.623], ["M7", 42.024, 639.708], ["M7", 42.024, 676.792], ["M7", 42.024, 713.877],
    ["M7", 55.800, 9.271], ["M7", 55.800, 46.356], ["M7", 55.800, 83.440], ["M7", 55.800, 120.525], ["M7", 55.800, 157.609], ["M7", 55.800, 194.694], ["M7", 55.800, 231.778], ["M7", 55.800, 268.863], ["M7", 55.800, 305.947], ["M7", 55.800, 343.032], ["M7", 55.800, 380.116], ["M7", 55.800, 417.201], ["M7", 55.800, 454.285], ["M7", 55.800, 491.370], ["M7", 55.800, 528.454], ["M7", 55.800, 565.539], ["M7", 55.800, 602.623], ["M7", 55.800, 639.708], ["M7", 55.800, 676.792], ["M7", 55.800, 713.877],
    ["M7", 61.800, 9.271], ["M7", 61.800, 46.356], ["M7", 61.800, 83.440], ["M7", 61.800, 120.525], ["M7", 61.800, 157.609], ["M7", 61.800, 194.694], ["M7", 61.800, 231.778], ["M7", 61.800, 268.863], ["M7", 61.800, 305.947], ["M7", 61.800, 343.032], ["M7", 61.800, 380.116], ["M7", 61.800, 417.201], ["M7", 61.800, 454.285], ["M7", 61.800, 491.370], ["M7", 61.800, 528.454], ["M7", 61.800, 565.539], ["M7", 61.800, 602.623], ["M7", 61.800, 639.708], ["M7", 61.800, 676.792], ["M7", 61.800, 713.877],
    ["M7", 75.576, 9.271], ["M7", 75.576, 46.356], ["M7", 75.576, 83.440], ["M7", 75.576, 120.525], ["M7", 75.576, 157.609], ["M7", 75.576, 194.694], ["M7", 75.576, 231.778], ["M7", 75.576, 268.863], ["M7", 75.576, 305.947], ["M7", 75.576, 343.032], ["M7", 75.576, 380.116], ["M7", 75.576, 417.201], ["M7", 75.576, 454.285], ["M7", 75.576, 491.370], ["M7", 75.576, 528.454], ["M7", 75.576, 565.539], ["M7", 75.576, 602.623], ["M7", 75.576, 639.708], ["M7", 75.576, 676.792], ["M7", 75.576, 713.877],
    ["M7", 81.576, 9.271], ["M7", 81.576, 46.356], ["M7", 81.576, 83.440], ["M7", 81.576, 120.525], ["M7", 81.576, 157.609], ["M7", 81.576, 194.694], ["M7", 81.576, 231.778], ["M7", 81.576, 268.863], ["M7", 81.576, 305.947], ["M7", 81.576, 343.032], ["M7", 81.576, 380.116], ["M7", 81.576, 417.201], ["M7", 81.576, 454.285], ["M7", 81.576, 491.370], ["M7", 81.576, 528.454], ["M7", 81.576, 565.539], ["M7", 81.576, 602.623], ["M7", 81.576, 639.708], ["M7", 81.576, 676.792], ["M7", 81.576, 713.877],
    ["M7", 95.352, 9.271], ["M7", 95.352, 46.356], ["M7", 95.352, 83.440], ["M7", 95.352, 120.525], ["M7", 95.352, 157.609], ["M7", 95.352, 194.694], ["M7", 95.352, 231.778], ["M7", 95.352, 268.863], ["M7", 95.352, 305.947], ["M7", 95.352, 343.032], ["M7", 95.352, 380.116], ["M7", 95.352, 417.201], ["M7", 95.352, 454.285], ["M7", 95.352, 491.370], ["M7", 95.352, 528.454], ["M7", 95.352, 565.539], ["M7", 95.352, 602.623], ["M7", 95.352, 639.708], ["M7", 95.352, 676.792], ["M7", 95.352, 713.877],
    ["M7", 101.352, 9.271], ["M7", 101.352, 46.356], ["M7", 101.352, 83.440], ["M7", 101.352, 120.525], ["M7", 101.352, 157.609], ["M7", 101.352, 194.694], ["M7", 101.352, 231.778], ["M7", 101.352, 268.863], ["M7", 101.352, 305.947], ["M7", 101.352, 343.032], ["M7", 101.352, 380.116], ["M7", 101.352, 417.201], ["M7", 101.352, 454.285], ["M7", 101.352, 491.370], ["M7", 101.352, 528.454], ["M7", 101.352, 565.539], ["M7", 101.352, 602.623], ["M7", 101.352, 639.708], ["M7", 101.352, 676.792], ["M7", 101.352, 713.877],
    ["M7", 115.128, 9.271], ["M7", 115.128, 46.356], ["M7", 115.128, 83.440], ["M7", 115.128, 120.525], ["M7", 115.128, 157.609], ["M7", 115.128, 194.694], ["M7", 115.128, 231.778], ["M7", 115.128, 268.863], ["M7", 115.128, 305.947], ["M7", 115.128, 343.032], ["M7", 115.128, 380.116], ["M7", 115.128, 417.201], ["M7", 115.128, 454.285], ["M7", 115.128, 491.370], ["M7", 115.128, 528.454], ["M7", 115.128, 565.539], ["M7", 115.128, 602.623], ["M7", 115.128, 639.708], ["M7", 115.128, 676.792], ["M7", 115.128, 713.877],
    ["M7", 121.128, 9.271], ["M7", 121.128, 46.356], ["M7", 121.128, 83.440], ["M7", 121.128, 120.525], ["M7", 121.128, 157.609], ["M7", 121.128, 194.694], ["M7", 121.128, 231.778], ["M7", 121.128, 268.863], ["M7", 121.128, 305.947], ["M7", 121.128, 343.032], ["M7", 121.128, 380.116], ["M7", 121.128, 417.201], ["M7", 121.128, 454.285], ["M7", 121.128, 491.370], ["M7", 121.128, 528.454], ["M7", 121.128, 565.539], ["M7", 121.128, 602.623], ["M7", 121.128, 639.708], ["M7", 121.128, 676.792], ["M7", 121.128, 713.877],
    ["M7", 134.904, 9.271], ["M7", 134.904, 46.356], ["M7", 134.904, 83.440], ["M7", 134.904, 120.525], ["M7", 134.904, 157.609], ["M7", 134.904, 194.694], ["M7", 134.904, 231.778], ["M7", 134.904, 268.863], ["M7", 134.904, 305.947], ["M7", 134.904, 343.032], ["M7", 134.904, 380.116], ["M7", 134.904, 417.201], ["M7", 134.904, 454.285], ["M7", 134.904, 491.370], ["M7", 134.904, 528.454], ["M7", 134.904, 565.539], ["M7", 134.904, 602.623], ["M7", 134.904, 639.708], ["M7", 134.904, 676.792], ["M7", 134.904, 713.877],
    ["M7", 140.904, 9.271], ["M7", 140.904, 46.356], ["M7", 140.904, 83.440], ["M7", 140.904, 120.525], ["M7", 140.904, 157.609], ["M7", 140.904, 194.694], ["M7", 140.904, 231.778], ["M7", 140.904, 268.863], ["M7", 140.904, 305.947], ["M7", 140.904, 343.032], ["M7", 140.904, 380.116], ["M7", 140.904, 417.201], ["M7", 140.904, 454.285], ["M7", 140.904, 491.370], ["M7", 140.904, 528.454], ["M7", 140.904, 565.539], ["M7", 140.904, 602.623], ["M7", 140.904, 639.708], ["M7", 140.904, 676.792], ["M7", 140.904, 713.877],
    ["M7", 154.680, 9.271], ["M7", 154.680, 46.356], ["M7", 154.680, 83.440], ["M7", 154.680, 120.525], ["M7", 154.680, 157.609], ["M7", 154.680, 194.694], ["M7", 154.680, 231.778], ["M7", 154.680, 268.863], ["M7", 154.680, 305.947], ["M7", 154.680, 343.032], ["M7", 154.680, 380.116], ["M7", 154.680, 417.201], ["M7", 154.680, 454.285], ["M7", 154.680, 491.370], ["M7", 154.680, 528.454], ["M7", 154.680, 565.539], ["M7", 154.680, 602.623], ["M7", 154.680, 639.708], ["M7", 154.680, 676.792], ["M7", 154.680, 713.877],
    ["M7", 160.680, 9.271], ["M7", 160.680, 46.356], ["M7", 160.680, 83.440], ["M7", 160.680, 120.525], ["M7", 160.680, 157.609], ["M7", 160.680, 194.694], ["M7", 160.680, 231.778], ["M7", 160.680, 268.863], ["M7", 160.680, 305.947], ["M7", 160.680, 343.032], ["M7", 160.680, 380.116], ["M7", 160.680, 417.201], ["M7", 160.680, 454.285], ["M7", 160.680, 491.370], ["M7", 160.680, 528.454], ["M7", 160.680, 565.539], ["M7", 160.680, 602.623], ["M7", 160.680, 639.708], ["M7", 160.680, 676.792], ["M7", 160.680, 713.877],
    ["M7", 174.456, 9.271], ["M7", 174.456, 46.356], ["M7", 174.456, 83.440], ["M7", 174.456, 120.525], ["M7", 174.456, 157.609], ["M7", 174.456, 194.694], ["M7", 174.456, 231.778], ["M7", 174.456, 268.863], ["M7", 174.456, 305.947], ["M7", 174.456, 343.032], ["M7", 174.456, 380.116], ["M7", 174.456, 417.201], ["M7", 174.456, 454.285], ["M7", 174.456, 491.370], ["M7", 174.456, 528.454], ["M7", 174.456, 565.539], ["M7", 174.456, 602.623], ["M7", 174.456, 639.708], ["M7", 174.456, 676.792], ["M7", 174.456, 713.877],
    ["M7", 180.456, 9.271], ["M7", 180.456, 46.356], ["M7", 180.456, 83.440], ["M7", 180.456, 120.525], ["M7", 180.456, 157.609], ["M7", 180.456, 194.694], ["M7", 180.456, 231.778], ["M7", 180.456, 268.863], ["M7", 180.456, 305.947], ["M7", 180.456, 343.032], ["M7", 180.456, 380.116], ["M7", 180.456, 417.201], ["M7", 180.456, 454.285], ["M7", 180.456, 491.370], ["M7", 180.456, 528.454], ["M7", 180.456, 565.539], ["M7", 180.456, 602.623], ["M7", 180.456, 639.708], ["M7", 180.456, 676.792], ["M7", 180.456, 713.877],
    ["M7", 194.232, 9.271], ["M7", 194.232, 46.356], ["M7", 194.232, 83.440], ["M7", 194.232, 120.525], ["M7", 194.232, 157.609], ["M7", 194.232, 194.694], ["M7", 194.232, 231.778], ["M7", 194.232, 268.863], ["M7", 194.232, 305.947], ["M7", 194.232, 343.032], ["M7", 194.232, 380.116], ["M7", 194.232, 417.201], ["M7", 194.232, 454.285], ["M7", 194.232, 491.370], ["M7", 194.232, 528.454], ["M7", 194.232, 565.539], ["M7", 194.232, 602.623], ["M7", 194.232, 639.708], ["M7", 194.232, 676.792], ["M7", 194.232, 713.877],
    ["M7", 200.232, 9.271], ["M7", 200.232, 46.356], ["M7", 200.232, 83.440], ["M7", 200.232, 120.525], ["M7", 200.232, 157.609], ["M7", 200.232, 194.694], ["M7", 200.232, 231.778], ["M7", 200.232, 268.863], ["M7", 200.232, 305.947], ["M7", 200.232, 343.032], ["M7", 200.232, 380.116], ["M7", 200.232, 417.201], ["M7", 200.232, 454.285], ["M7", 200.232, 491.370], ["M7", 200.232, 528.454], ["M7", 200.232, 565.539], ["M7", 200.232, 602.623], ["M7", 200.232, 639.708], ["M7", 200.232, 676.792], ["M7", 200.232, 713.877],
    ["M7", 214.008, 9.271], ["M7", 214.008, 46.356], ["M7", 214.008, 83.440], ["M7", 214.008, 120.525], ["M7", 214.008, 157.609], ["M7", 214.008, 194.694], ["M7", 214.008, 231.778], ["M7", 214.008, 268.863], ["M7", 214.008, 305.947], ["M7", 214.008, 343.032], ["M7", 214.008, 380.116], ["M7", 214.008, 417.201], ["M7", 214.008, 454.285], ["M7", 214.008, 491.370], ["M7", 214.008, 528.454], ["M7", 214.008, 565.539], ["M7", 214.008, 602.623], ["M7", 214.008, 639.708], ["M7", 214.008, 676.792], ["M7", 214.008, 713.877],
    ["M7", 220.008, 9.271], ["M7", 220.008, 46.356], ["M7", 220.008, 83.440], ["M7", 220.008, 120.525], ["M7", 220.008, 157.609], ["M7", 220.008, 194.694], ["M7", 220.008, 231.778], ["M7", 220.008, 268.863], ["M7", 220.008, 305.947], ["M7", 220.008, 343.032], ["M7", 220.008, 380.116], ["M7", 220.008, 417.201], ["M7", 220.008, 454.285], ["M7", 220.008, 491.370], ["M7", 220.008, 528.454], ["M7", 220.008, 565.539], ["M7", 220.008, 602.623], ["M7", 220.008, 639.708], ["M7", 220.008, 676.792], ["M7", 220.008, 713.877],
    ["M7", 233.784, 9.271], ["M7", 233.784, 46.356], ["M7", 233.784, 83.440], ["M7", 233.784, 120.525], ["M7", 233.784, 157.609], ["M7", 233.784, 194.694], ["M7", 233.784, 231.778], ["M7", 233.784, 268.863], ["M7", 233.784, 305.947], ["M7", 233.784, 343.032], ["M7", 233.784, 380.116], ["M7", 233.784, 417.201], ["M7", 233.784, 454.285], ["M7", 233.784, 491.370], ["M7", 233.784, 528.454], ["M7", 233.784, 565.539], ["M7", 233.784, 602.623], ["M7", 233.784, 639.708], ["M7", 233.784, 676.792], ["M7", 233.784, 713.877],
    ["M7", 239.784, 9.271], ["M7", 239.784, 46.356], ["M7", 239.784, 83.440], ["M7", 239.784, 120.525], ["M7", 239.784, 157.609], ["M7", 239.784, 194.694], ["M7", 239.784, 231.778], ["M7", 239.784, 268.863], ["M7", 239.784, 305.947], ["M7", 239.784, 343.032], ["M7", 239.784, 380.116], ["M7", 239.784, 417.201], ["M7", 239.784, 454.285], ["M7", 239.784, 491.370], ["M7", 239.784, 528.454], ["M7", 239.784, 565.539], ["M7", 239.784, 602.623], ["M7", 239.784, 639.708], ["M7", 239.784, 676.792], ["M7", 239.784, 713.877],
    ["M7", 253.560, 9.271], ["M7", 253.560, 46.356], ["M7", 253.560, 83.440], ["M7", 253.560, 120.525], ["M7", 253.560, 157.609], ["M7", 253.560, 194.694], ["M7", 253.560, 231.778], ["M7", 253.560, 268.863], ["M7", 253.560, 305.947], ["M7", 253.560, 343.032], ["M7", 253.560, 380.116], ["M7", 253.560, 417.201], ["M7", 253.560, 454.285], ["M7", 253.560, 491.370], ["M7", 253.560, 528.454], ["M7", 253.560, 565.539], ["M7", 253.560, 602.623], ["M7", 253.560, 639.708], ["M7", 253.560, 676.792], ["M7", 253.560, 713.877],
    ["M7", 259.560, 9.271], ["M7", 259.560, 46.356], ["M7", 259.560, 83.440], ["M7", 259.560, 120.525], ["M7", 259.560, 157.609], ["M7", 259.560, 194.694], ["M7", 259.560, 231.778], ["M7", 259.560, 268.863], ["M7", 259.560, 305.947], ["M7", 259.560, 343.032], ["M7", 259.560, 380.116], ["M7", 259.560, 417.201], ["M7", 259.560, 454.285], ["M7", 259.560, 491.370], ["M7", 259.560, 528.454], ["M7", 259.560, 565.539], ["M7", 259.560, 602.623], ["M7", 259.560, 639.708], ["M7", 259.560, 676.792], ["M7", 259.560, 713.877],
    ["M7", 273.336, 9.271], ["M7", 273.336, 46.356], ["M7", 273.336, 83.440], ["M7", 273.336, 120.525], ["M7", 273.336, 157.609], ["M7", 273.336, 194.694], ["M7", 273.336, 231.778], ["M7", 273.336, 268.863], ["M7", 273.336, 305.947], ["M7", 273.336, 343.032], ["M7", 273.336, 380.116], ["M7", 273.336, 417.201], ["M7", 273.336, 454.285], ["M7", 273.336, 491.370], ["M7", 273.336, 528.454], ["M7", 273.336, 565.539], ["M7", 273.336, 602.623], ["M7", 273.336, 639.708], ["M7", 273.336, 676.792], ["M7", 273.336, 713.877],
    ["M7", 279.336, 9.271], ["M7", 279.336, 46.356], ["M7", 279.336, 83.440], ["M7", 279.336, 120.525], ["M7", 279.336, 157.609], ["M7", 279.336, 194.694], ["M7", 279.336, 231.778], ["M7", 279.336, 268.863], ["M7", 279.336, 305.947], ["M7", 279.336, 343.032], ["M7", 279.336, 380.116], ["M7", 279.336, 417.201], ["M7", 279.336, 454.285], ["M7", 279.336, 491.370], ["M7", 279.336, 528.454], ["M7", 279.336, 565.539], ["M7", 279.336, 602.623], ["M7", 279.336, 639.708], ["M7", 279.336, 676.792], ["M7", 279.336, 713.877],
    ["M7", 293.112, 9.271], ["M7", 293.112, 46.356], ["M7", 293.112, 83.440], ["M7", 293.112, 120.525], ["M7", 293.112, 157.609], ["M7", 293.112, 194.694], ["M7", 293.112, 231.778], ["M7", 293.112, 268.863], ["M7", 293.112, 305.947], ["M7", 293.112, 343.032], ["M7", 293.112, 380.116], ["M7", 293.112, 417.201], ["M7", 293.112, 454.285], ["M7", 293.112, 491.370], ["M7", 293.112, 528.454], ["M7", 293.112, 565.539], ["M7", 293.112, 602.623], ["M7", 293.112, 639.708], ["M7", 293.112, 676.792], ["M7", 293.112, 713.877],
    ["M7", 299.112, 9.271], ["M7", 299.112, 46.356], ["M7", 299.112, 83.440], ["M7", 299.112, 120.525], ["M7", 299.112, 157.609], ["M7", 299.112, 194.694], ["M7", 299.112, 231.778], ["M7", 299.112, 268.863], ["M7", 299.112, 305.947], ["M7", 299.112, 343.032], ["M7", 299.112, 380.116], ["M7", 299.112, 417.201], ["M7", 299.112, 454.285], ["M7", 299.112, 491.370], ["M7", 299.112, 528.454], ["M7", 299.112, 565.539], ["M7", 299.112, 602.623], ["M7", 299.112, 639.708], ["M7", 299.112, 676.792], ["M7", 299.112, 713.877],
    ["M7", 312.888, 9.271], ["M7", 312.888, 46.356], ["M7", 312.888, 83.440], ["M7", 312.888, 120.525], ["M7", 312.888, 157.609], ["M7", 312.888, 194.694], ["M7", 312.888, 231.778], ["M7", 312.888, 268.863], ["M7", 312.888, 305.947], ["M7", 312.888, 343.032], ["M7", 312.888, 380.116], ["M7", 312.888, 417.201], ["M7", 312.888, 454.285], ["M7", 312.888, 491.370], ["M7", 312.888, 528.454], ["M7", 312.888, 565.539], ["M7", 312.888, 602.623], ["M7", 312.888, 639.708], ["M7", 312.888, 676.792], ["M7", 312.888, 713.877],
    ["M7", 318.888, 9.271], ["M7", 318.888, 46.356], ["M7", 318.888, 83.440], ["M7", 318.888, 120.525], ["M7", 318.888, 157.609], ["M7", 318.888, 194.694], ["M7", 318.888, 231.778], ["M7", 318.888, 268.863], ["M7", 318.888, 305.947], ["M7", 318.888, 343.032], ["M7", 318.888, 380.116], ["M7", 318.888, 417.201], ["M7", 318.888, 454.285], ["M7", 318.888, 491.370], ["M7", 318.888, 528.454], ["M7", 318.888, 565.539], ["M7", 318.888, 602.623], ["M7", 318.888, 639.708], ["M7", 318.888, 676.792], ["M7", 318.888, 713.877],
    ["M7", 332.664, 9.271], ["M7", 332.664, 46.356], ["M7", 332.664, 83.440], ["M7", 332.664, 120.525], ["M7", 332.664, 157.609], ["M7", 332.664, 194.694], ["M7", 332.664, 231.778], ["M7", 332.664, 268.863], ["M7", 332.664, 305.947], ["M7", 332.664, 343.032], ["M7", 332.664, 380.116], ["M7", 332.664, 417.201], ["M7", 332.664, 454.285], ["M7", 332.664, 491.370], ["M7", 332.664, 528.454], ["M7", 332.664, 565.539], ["M7", 332.664, 602.623], ["M7", 332.664, 639.708], ["M7", 332.664, 676.792], ["M7", 332.664, 713.877],
    ["M7", 338.664, 9.271], ["M7", 338.664, 46.356], ["M7", 338.664, 83.440], ["M7", 338.664, 120.525], ["M7", 338.664, 157.609], ["M7", 338.664, 194.694], ["M7", 338.664, 231.778], ["M7", 338.664, 268.863], ["M7", 338.664, 305.947], ["M7", 338.664, 343.032], ["M7", 338.664, 380.116], ["M7", 338.664, 417.201], ["M7", 338.664, 454.285], ["M7", 338.664, 491.370], ["M7", 338.664, 528.454], ["M7", 338.664, 565.539], ["M7", 338.664, 602.623], ["M7", 338.664, 639.708], ["M7", 338.664, 676.792], ["M7", 338.664, 713.877],
]
sources.VSS = [
    ["M7", 17.304, 27.813], ["M7", 17.304, 64.898], ["M7", 17.304, 101.982], ["M7", 17.304, 139.067], ["M7", 17.304, 176.151], ["M7", 17.304, 213.236], ["M7", 17.304, 250.320], ["M7", 17.304, 287.405], ["M7", 17.304, 324.489], ["M7", 17.304, 361.574], ["M7", 17.304, 398.658], ["M7", 17.304, 435.743], ["M7", 17.304, 472.827], ["M7", 17.304, 509.912], ["M7", 17.304, 546.996], ["M7", 17.304, 584.081], ["M7", 17.304, 621.165], ["M7", 17.304, 658.250], ["M7", 17.304, 695.334], ["M7", 17.304, 732.419],
    ["M7", 23.304, 27.813], ["M7", 23.304, 64.898], ["M7", 23.304, 101.982], ["M7", 23.304, 139.067], ["M7", 23.304, 176.151], ["M7", 23.304, 213.236], ["M7", 23.304, 250.320], ["M7", 23.304, 287.405], ["M7", 23.304, 324.489], ["M7", 23.304, 361.574], ["M7", 23.304, 398.658], ["M7", 23.304, 435.743], ["M7", 23.304, 472.827], ["M7", 23.304, 509.912], ["M7", 23.304, 546.996], ["M7", 23.304, 584.081], ["M7", 23.304, 621.165], ["M7", 23.304, 658.250], ["M7", 23.304, 695.334], ["M7", 23.304, 732.419],
    ["M7", 37.080, 27.813], ["M7", 37.080, 64.898], ["M7", 37.080, 101.982], ["M7", 37.080, 139.067], ["M7", 37.080, 176.151], ["M7", 37.080, 213.236], ["M7", 37.080, 250.320], ["M7", 37.080, 287.405], ["M7", 37.080, 324.489], ["M7", 37.080, 361.574], ["M7", 37.080, 398.658], ["M7", 37.080, 435.743], ["M7", 37.080, 472.827], ["M7", 37.080, 509.912], ["M7", 37.080, 546.996], ["M7", 37.080, 584.081], ["M7", 37.080, 621.165], ["M7", 37.080, 658.250], ["M7", 37.080, 695.334], ["M7", 37.080, 732.419],
    ["M7", 43.080, 27.813], ["M7", 43.080, 64.898], ["M7", 43.080, 101.982], ["M7", 43.080, 139.067], ["M7", 43.080, 176.151], ["M7", 43.080, 213.236], ["M7", 43.080, 250.320], ["M7", 43.080, 287.405], ["M7", 43.080, 324.489], ["M7", 43.080, 361.574], ["M7", 43.080, 398.658], ["M7", 43.080, 435.743], ["M7", 43.080, 472.827], ["M7", 43.080, 509.912], ["M7", 43.080, 546.996], ["M7", 43.080, 584.081], ["M7", 43.080, 621.165], ["M7", 43.080, 658.250], ["M7", 43.080, 695.334], ["M7", 43.080, 732.419],
    ["M7", 56.856, 27.813], ["M7", 56.856, 64.898], ["M7", 56.856, 101.982], ["M7", 56.856, 139.067], ["M7", 56.856, 176.151], ["M7", 56.856, 213.236], ["M7", 56.856, 250.320], ["M7", 56.856, 287.405], ["M7", 56.856, 324.489], ["M7", 56.856, 361.574], ["M7", 56.856, 398.658], ["M7", 56.856, 435.743], ["M7", 56.856, 472.827], ["M7", 56.856, 509.912], ["M7", 56.856, 546.996], ["M7", 56.856, 584.081], ["M7", 56.856, 621.165], ["M7", 56.856, 658.250], ["M7", 56.856, 695.334], ["M7", 56.856, 732.419],
    ["M7", 62.856, 27.813], ["M7", 62.856, 64.898], ["M7", 62.856, 101.982], ["M7", 62.856, 139.067], ["M7", 62.856, 176.151], ["M7", 62.856, 213.236], ["M7", 62.856, 250.320], ["M7", 62.856, 287.405], ["M7", 62.856, 324.489], ["M7", 62.856, 361.574], ["M7", 62.856, 398.658], ["M7", 62.856, 435.743], ["M7", 62.856, 472.827], ["M7", 62.856, 509.912], ["M7", 62.856, 546.996], ["M7", 62.856, 584.081], ["M7", 62.856, 621.165], ["M7", 62.856, 658.250], ["M7", 62.856, 695.334], ["M7", 62.856, 732.419],
    ["M7", 76.632, 27.813], ["M7", 76.632, 64.898], ["M7", 76.632, 101.982], ["M7", 76.632, 139.067], ["M7", 76.632, 176.151], ["M7", 76.632, 213.236], ["M7", 76.632, 250.320], ["M7", 76.632, 287.405], ["M7", 76.632, 324.489], ["M7", 76.632, 361.574], ["M7", 76.632, 398.658], ["M7", 76.632, 435.743], ["M7", 76.632, 472.827], ["M7", 76.632, 509.912], ["M7", 76.632, 546.996], ["M7", 76.632, 584.081], ["M7", 76.632, 621.165], ["M7", 76.632, 658.250], ["M7", 76.632, 695.334], ["M7", 76.632, 732.419],
    ["M7", 82.632, 27.813], ["M7", 82.632, 64.898], ["M7", 82.632, 101.982], ["M7", 82.632, 139.067], ["M7", 82.632, 176.151], ["M7", 82.632, 213.236], ["M7", 82.632, 250.320], ["M7", 82.632, 287.405], ["M7", 82.632, 324.489], ["M7", 82.632, 361.574], ["M7", 82.632, 398.658], ["M7", 82.632, 435.743], ["M7", 82.632, 472.827], ["M7", 82.632, 509.912], ["M7", 82.632, 546.996], ["M7", 82.632, 584.081], ["M7", 82.632, 621.165], ["M7", 82.632, 658.250], ["M7", 82.632, 695.334], ["M7", 82.632, 732.419],
    ["M7", 96.408, 27.813], ["M7", 96.408, 64.898], ["M7", 96.408, 101.982], ["M7", 96.408, 139.067], ["M7", 96.408, 176.151], ["M7", 96.408, 213.236], ["M7", 96.408, 250.320], ["M7", 96.408, 287.405], ["M7", 96.408, 324.489], ["M7", 96.408, 361.574], ["M7", 96.408, 398.658], ["M7", 96.408, 435.743], ["M7", 96.408, 472.827], ["M7", 96.408, 509.912], ["M7", 96.408, 546.996], ["M7", 96.408, 584.081], ["M7", 96.408, 621.165], ["M7", 96.408, 658.250], ["M7", 96.408, 695.334], ["M7", 96.408, 732.419],
    ["M7", 102.408, 27.813], ["M7", 102.408, 64.898], ["M7", 102.408, 101.982], ["M7", 102.408, 139.067], ["M7", 102.408, 176.151], ["M7", 102.408, 213.236], ["M7", 102.408, 250.320], ["M7", 102.408, 287.405], ["M7", 102.408, 324.489], ["M7", 102.408, 361.574], ["M7", 102.408, 398.658], ["M7", 102.408, 435.743], ["M7", 102.408, 472.827], ["M7", 102.408, 509.912], ["M7", 102.408, 546.996], ["M7", 102.408, 584.081], ["M7", 102.408, 621.165], ["M7", 102.408, 658.250], ["M7", 102.408, 695.334], ["M7", 102.408, 732.419],
    ["M7", 116.184, 27.813], ["M7", 116.184, 64.898], ["M7", 116.184, 101.982], ["M7", 116.184, 139.067], ["M7", 116.184, 176.151], ["M7", 116.184, 213.236], ["M7", 116.184, 250.320], ["M7", 116.184, 287.405], ["M7", 116.184, 324.489], ["M7", 116.184, 361.574], ["M7", 116.184, 398.658], ["M7", 116.184, 435.743], ["M7", 116.184, 472.827], ["M7", 116.184, 509.912], ["M7", 116.184, 546.996], ["M7", 116.184, 584.081], ["M7", 116.184, 621.165], ["M7", 116.184, 658.250], ["M7", 116.184, 695.334], ["M7", 116.184, 732.419],
    ["M7", 122.184, 27.813], ["M7", 122.184, 64.898], ["M7", 122.184, 101.982], ["M7", 122.184, 139.067], ["M7", 122.184, 176.151], ["M7", 122.184, 213.236], ["M7", 122.184, 250.320], ["M7", 122.184, 287.405], ["M7", 122.184, 324.489], ["M7", 122.184, 361.574], ["M7", 122.184, 398.658], ["M7", 122.184, 435.743], ["M7", 122.184, 472.827], ["M7", 122.184, 509.912], ["M7", 122.184, 546.996], ["M7", 122.184, 584.081], ["M7", 122.184, 621.165], ["M7", 122.184, 658.250], ["M7", 122.184, 695.334], ["M7", 122.184, 732.419],
    ["M7", 135.960, 27.813], ["M7", 135.960, 64.898], ["M7", 135.960, 101.982], ["M7", 135.960, 139.067], ["M7", 135.960, 176.151], ["M7", 135.960, 213.236], ["M7", 135.960, 250.320], ["M7", 135.960, 287.405], ["M7", 135.960, 324.489], ["M7", 135.960, 361.574], ["M7", 135.960, 398.658], ["M7", 135.960, 435.743], ["M7", 135.960, 472.827], ["M7", 135.960, 509.912], ["M7", 135.960, 546.996], ["M7", 135.960, 584.081], ["M7", 135.960, 621.165], ["M7", 135.960, 658.250], ["M7", 135.960, 695.334], ["M7", 135.960, 732.419],
    ["M7", 141.960, 27.813], ["M7", 141.960, 64.898], ["M7", 141.960, 101.982], ["M7", 141.960, 139.067], ["M7", 141.960, 176.151], ["M7", 141.960, 213.236], ["M7", 141.960, 250.320], ["M7", 141.960, 287.405], ["M7", 141.960, 324.489], ["M7", 141.960, 361.574], ["M7", 141.960, 398.658], ["M7", 141.960, 435.743], ["M7", 141.960, 472.827], ["M7", 141.960, 509.912], ["M7", 141.960, 546.996], ["M7", 141.960, 584.081], ["M7", 141.960, 621.165], ["M7", 141.960, 658.250], ["M7", 141.960, 695.334], ["M7", 141.960, 732.419],
    ["M7", 155.736, 27.813], ["M7", 155.736, 64.898], ["M7", 155.736, 101.982], ["M7", 155.736, 139.067], ["M7", 155.736, 176.151], ["M7", 155.736, 213.236], ["M7", 155.736, 250.320], ["M7", 155.736, 287.405], ["M7", 155.736, 324.489], ["M7", 155.736, 361.574], ["M7", 155.736, 398.658], ["M7", 155.736, 435.743], ["M7", 155.736, 472.827], ["M7", 155.736, 509.912], ["M7", 155.736, 546.996], ["M7", 155.736, 584.081], ["M7", 155.736, 621.165], ["M7", 155.736, 658.250], ["M7", 155.736, 695.334], ["M7", 155.736, 732.419],
    ["M7", 161.736, 27.813], ["M7", 161.736, 64.898], ["M7", 161.736, 101.982], ["M7", 161.736, 139.067], ["M7", 161.736, 176.151], ["M7", 161.736, 213.236], ["M7", 161.736, 250.320], ["M7", 161.736, 287.405], ["M7", 161.736, 324.489], ["M7", 161.736, 361.574], ["M7", 161.736, 398.658], ["M7", 161.736, 435.743], ["M7", 161.736, 472.827], ["M7", 161.736, 509.912], ["M7", 161.736, 546.996], ["M7", 161.736, 584.081], ["M7", 161.736, 621.165], ["M7", 161.736, 658.250], ["M7", 161.736, 695.334], ["M7", 161.736, 732.419],
    ["M7", 175.512, 27.813], ["M7", 175.512, 64.898], ["M7", 175.512, 101.982], ["M7", 175.512, 139.067], ["M7", 175.512, 176.151], ["M7", 175.512, 213.236], ["M7", 175.512, 250.320], ["M7", 175.512, 287.405], ["M7", 175.512, 324.489], ["M7", 175.512, 361.574], ["M7", 175.512, 398.658], ["M7", 175.512, 435.743], ["M7", 175.512, 472.827], ["M7", 175.512, 509.912], ["M7", 175.512, 546.996], ["M7", 175.512, 584.081], ["M7", 175.512, 621.165], ["M7", 175.512, 658.250], ["M7", 175.512, 695.334], ["M7", 175.512, 732.419],
    ["M7", 181.512, 27.813], ["M7", 181.512, 64.898], ["M7", 181.512, 101.982], ["M7", 181.512, 139.067], ["M7", 181.512, 176.151], ["M7", 181.512, 213.236], ["M7", 181.512, 250.320], ["M7", 181.512, 287.405], ["M7", 181.512, 324.489], ["M7", 181.512, 361.574], ["M7", 181.512, 398.658], ["M7", 181.512, 435.743], ["M7", 181.512, 472.827], ["M7", 181.512, 509.912], ["M7", 181.512, 546.996], ["M7", 181.512, 584.081], ["M7", 181.512, 621.165], ["M7", 181.512, 658.250], ["M7", 181.512, 695.334], ["M7", 181.512, 732.419],
    ["M7", 195.288, 27.813], ["M7", 195.288, 64.898], ["M7", 195.288, 101.982], ["M7", 195.288, 139.067], ["M7", 195.288, 176.151], ["M7", 195.288, 213.236], ["M7", 195.288, 250.320], ["M7", 195.288, 287.405], ["M7", 195.288, 324.489], ["M7", 195.288, 361.574], ["M7", 195.288, 398.658], ["M7", 195.288, 435.743], ["M7", 195.288, 472.827], ["M7", 195.288, 509.912], ["M7", 195.288, 546.996], ["M7", 195.288, 584.081], ["M7", 195.288, 621.165], ["M7", 195.288, 658.250], ["M7", 195.288, 695.334], ["M7", 195.288, 732.419],
    ["M7", 201.288, 27.813], ["M7", 201.288, 64.898], ["M7", 201.288, 101.982], ["M7", 201.288, 139.067], ["M7", 201.288, 176.151], ["M7", 201.288, 213.236], ["M7", 201.288, 250.320], ["M7", 201.288, 287.405], ["M7", 201.288, 324.489], ["M7", 201.288, 361.574], ["M7", 201.288, 398.658], ["M7", 201.288, 435.743], ["M7", 201.288, 472.827], ["M7", 201.288, 509.912], ["M7", 201.288, 546.996], ["M7", 201.288, 584.081], ["M7", 201.288, 621.165], ["M7", 201.288, 658.250], ["M7", 201.288, 695.334], ["M7", 201.288, 732.419],
    ["M7", 215.064, 27.813], ["M7", 215.064, 64.898], ["M7", 215.064, 101.982], ["M7", 215.064, 139.067], ["M7", 215.064, 176.151], ["M7", 215.064, 213.236], ["M7", 215.064, 250.320], ["M7", 215.064, 287.405], ["M7", 215.064, 324.489], ["M7", 215.064, 361.574], ["M7", 215.064, 398.658], ["M7", 215.064, 435.743], ["M7", 215.064, 472.827], ["M7", 215.064, 509.912], ["M7", 215.064, 546.996], ["M7", 215.064, 584.081], ["M7", 215.064, 621.165], ["M7", 215.064, 658.250], ["M7", 215.064, 695.334], ["M7", 215.064, 732.419],
    ["M7", 221.064, 27.813], ["M7", 221.064, 64.898], ["M7", 221.064, 101.982], ["M7", 221.064, 139.067], ["M7", 221.064, 176.151], ["M7", 221.064, 213.236], ["M7", 221.064, 250.320], ["M7", 221.064, 287.405], ["M7", 221.064, 324.489], ["M7", 221.064, 361.574], ["M7", 221.064, 398.658], ["M7", 221.064, 435.743], ["M7", 221.064, 472.827], ["M7", 221.064, 509.912], ["M7", 221.064, 546.996], ["M7", 221.064, 584.081], ["M7", 221.064, 621.165], ["M7", 221.064, 658.250], ["M7", 221.064, 695.334], ["M7", 221.064, 732.419],
    ["M7", 234.840, 27.813], ["M7", 234.840, 64.898], ["M7", 234.840, 101.982], ["M7", 234.840, 139.067], ["M7", 234.840, 176.151], ["M7", 234.840, 213.236], ["M7", 234.840, 250.320], ["M7", 234.840, 287.405], ["M7", 234.840, 324.489], ["M7", 234.840, 361.574], ["M7", 234.840, 398.658], ["M7", 234.840, 435.743], ["M7", 234.840, 472.827], ["M7", 234.840, 509.912], ["M7", 234.840, 546.996], ["M7", 234.840, 584.081], ["M7", 234.840, 621.165], ["M7", 234.840, 658.250], ["M7", 234.840, 695.334], ["M7", 234.840, 732.419],
    ["M7", 240.840, 27.813], ["M7", 240.840, 64.898], ["M7", 240.840, 101.982], ["M7", 240.840, 139.067], ["M7", 240.840, 176.151], ["M7", 240.840, 213.236], ["M7", 240.840, 250.320], ["M7", 240.840, 287.405], ["M7", 240.840, 324.489], ["M7", 240.840, 361.574], ["M7", 240.840, 398.658], ["M7", 240.840, 435.743], ["M7", 240.840, 472.827], ["M7", 240.840, 509.912], ["M7", 240.840, 546.996], ["M7", 240.840, 584.081], ["M7", 240.840, 621.165], ["M7", 240.840, 658.250], ["M7", 240.840, 695.334], ["M7", 240.840, 732.419],
    ["M7", 254.616, 27.813], ["M7", 254.616, 64.898], ["M7", 254.616, 101.982], ["M7", 254.616, 139.067], ["M7", 254.616, 176.151], ["M7", 254.616, 213.236], ["M7", 254.616, 250.320], ["M7", 254.616, 287.405], ["M7", 254.616, 324.489], ["M7", 254.616, 361.574], ["M7", 254.616, 398.658], ["M7", 254.616, 435.743], ["M7", 254.616, 472.827], ["M7", 254.616, 509.912], ["M7", 254.616, 546.996], ["M7", 254.616, 584.081], ["M7", 254.616, 621.165], ["M7", 254.616, 658.250], ["M7", 254.616, 695.334], ["M7", 254.616, 732.419],
    ["M7", 260.616, 27.813], ["M7", 260.616, 64.898], ["M7", 260.616, 101.982], ["M7", 260.616, 139.067], ["M7", 260.616, 176.151], ["M7", 260.616, 213.236], ["M7", 260.616, 250.320], ["M7", 260.616, 287.405], ["M7", 260.616, 324.489], ["M7", 260.616, 361.574], ["M7", 260.616, 398.658], ["M7", 260.616, 435.743], ["M7", 260.616, 472.827], ["M7", 260.616, 509.912], ["M7", 260.616, 546.996], ["M7", 260.616, 584.081], ["M7", 260.616, 621.165], ["M7", 260.616, 658.250], ["M7", 260.616, 695.334], ["M7", 260.616, 732.419],
    ["M7", 274.392, 27.813], ["M7", 274.392, 64.898], ["M7", 274.392, 101.982], ["M7", 274.392, 139.067], ["M7", 274.392, 176.151], ["M7", 274.392, 213.236], ["M7", 274.392, 250.320], ["M7", 274.392, 287.405], ["M7", 274.392, 324.489], ["M7", 274.392, 361.574], ["M7", 274.392, 398.658], ["M7", 274.392, 435.743], ["M7", 274.392, 472.827], ["M7", 274.392, 509.912], ["M7", 274.392, 546.996], ["M7", 274.392, 584.081], ["M7", 274.392, 621.165], ["M7", 274.392, 658.250], ["M7", 274.392, 695.334], ["M7", 274.392, 732.419],
    ["M7", 280.392, 27.813], ["M7", 280.392, 64.898], ["M7", 280.392, 101.982], ["M7", 280.392, 139.067], ["M7", 280.392, 176.151], ["M7", 280.392, 213.236], ["M7", 280.392, 250.320], ["M7", 280.392, 287.405], ["M7", 280.392, 324.489], ["M7", 280.392, 361.574], ["M7", 280.392, 398.658], ["M7", 280.392, 435.743], ["M7", 280.392, 472.827], ["M7", 280.392, 509.912], ["M7", 280.392, 546.996], ["M7", 280.392, 584.081], ["M7", 280.392, 621.165], ["M7", 280.392, 658.250], ["M7", 280.392, 695.334], ["M7", 280.392, 732.419],
    ["M7", 294.168, 27.813], ["M7", 294.168, 64.898], ["M7", 294.168, 101.982], ["M7", 294.168, 139.067], ["M7", 294.168, 176.151], ["M7", 294.168, 213.236], ["M7", 294.168, 250.320], ["M7", 294.168, 287.405], ["M7", 294.168, 324.489], ["M7", 294.168, 361.574], ["M7", 294.168, 398.658], ["M7", 294.168, 435.743], ["M7", 294.168, 472.827], ["M7", 294.168, 509.912], ["M7", 294.168, 546.996], ["M7", 294.168, 584.081], ["M7", 294.168, 621.165], ["M7", 294.168, 658.250], ["M7", 294.168, 695.334], ["M7", 294.168, 732.419],
    ["M7", 300.168, 27.813], ["M7", 300.168, 64.898], ["M7", 300.168, 101.982], ["M7", 300.168, 139.067], ["M7", 300.168, 176.151], ["M7", 300.168, 213.236], ["M7", 300.168, 250.320], ["M7", 300.168, 287.405], ["M7", 300.168, 324.489], ["M7", 300.168, 361.574], ["M7", 300.168, 398.658], ["M7", 300.168, 435.743], ["M7", 300.168, 472.827], ["M7", 300.168, 509.912], ["M7", 300.168, 546.996], ["M7", 300.168, 584.081], ["M7", 300.168, 621.165], ["M7", 300.168, 658.250], ["M7", 300.168, 695.334], ["M7", 300.168, 732.419],
    ["M7", 313.944, 27.813], ["M7", 313.944, 64.898], ["M7", 313.944, 101.982], ["M7", 313.944, 139.067], ["M7", 313.944, 176.151], ["M7", 313.944, 213.236], ["M7", 313.944, 250.320], ["M7", 313.944, 287.405], ["M7", 313.944, 324.489], ["M7", 313.944, 361.574], ["M7", 313.944, 398.658], ["M7", 313.944, 435.743], ["M7", 313.944, 472.827], ["M7", 313.944, 509.912], ["M7", 313.944, 546.996], ["M7", 313.944, 584.081], ["M7", 313.944, 621.165], ["M7", 313.944, 658.250], ["M7", 313.944, 695.334], ["M7", 313.944, 732.419],
    ["M7", 319.944, 27.813], ["M7", 319.944, 64.898], ["M7", 319.944, 101.982], ["M7", 319.944, 139.067], ["M7", 319.944, 176.151], ["M7", 319.944, 213.236], ["M7", 319.944, 250.320], ["M7", 319.944, 287.405], ["M7", 319.944, 324.489], ["M7", 319.944, 361.574], ["M7", 319.944, 398.658], ["M7", 319.944, 435.743], ["M7", 319.944, 472.827], ["M7", 319.944, 509.912], ["M7", 319.944, 546.996], ["M7", 319.944, 584.081], ["M7", 319.944, 621.165], ["M7", 319.944, 658.250], ["M7", 319.944, 695.334], ["M7", 319.944, 732.419],
    ["M7", 333.720, 27.813], ["M7", 333.720, 64.898], ["M7", 333.720, 101.982], ["M7", 333.720, 139.067], ["M7", 333.720, 176.151], ["M7", 333.720, 213.236], ["M7", 333.720, 250.320], ["M7", 333.720, 287.405], ["M7", 333.720, 324.489], ["M7", 333.720, 361.574], ["M7", 333.720, 398.658], ["M7", 333.720, 435.743], ["M7", 333.720, 472.827], ["M7", 333.720, 509.912], ["M7", 333.720, 546.996], ["M7", 333.720, 584.081], ["M7", 333.720, 621.165], ["M7", 333.720, 658.250], ["M7", 333.720, 695.334], ["M7", 333.720, 732.419],
    ["M7", 339.720, 27.813], ["M7", 339.720, 64.898], ["M7", 339.720, 101.982], ["M7", 339.720, 139.067], ["M7", 339.720, 176.151], ["M7", 339.720, 213.236], ["M7", 339.720, 250.320], ["M7", 339.720, 287.405], ["M7", 339.720, 324.489], ["M7", 339.720, 361.574], ["M7", 339.720, 398.658], ["M7", 339.720, 435.743], ["M7", 339.720, 472.827], ["M7", 339.720, 509.912], ["M7", 339.720, 546.996], ["M7", 339.720, 584.081], ["M7", 339.720, 621.165], ["M7", 339.720, 658.250], ["M7", 339.720, 695.334], ["M7", 339.720, 732.419],
]

# Unit top with its eight hardened stage partitions
include = "signoff/emlu_top.limits.toml"
design = "design.json"

[files]
synth = "build/emlu_top/1_synth.v"
def = "build/emlu_top/5_route.def"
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
# one VDD and one VSS every 35.154 um (a twentieth of the unit's height), VSS half a pitch above VDD.
# Each line holds one of the 16 M7 straps of its net, from west to east.
[power]
sources.VDD = [
    ["M7", 19.824, 8.789], ["M7", 19.824, 43.943], ["M7", 19.824, 79.097], ["M7", 19.824, 114.251], ["M7", 19.824, 149.405], ["M7", 19.824, 184.559], ["M7", 19.824, 219.713], ["M7", 19.824, 254.867], ["M7", 19.824, 290.021], ["M7", 19.824, 325.175], ["M7", 19.824, 360.329], ["M7", 19.824, 395.483], ["M7", 19.824, 430.637], ["M7", 19.824, 465.791], ["M7", 19.824, 500.945], ["M7", 19.824, 536.099], ["M7", 19.824, 571.253], ["M7", 19.824, 606.407], ["M7", 19.824, 641.561], ["M7", 19.824, 676.715],
    ["M7", 40.176, 8.789], ["M7", 40.176, 43.943], ["M7", 40.176, 79.097], ["M7", 40.176, 114.251], ["M7", 40.176, 149.405], ["M7", 40.176, 184.559], ["M7", 40.176, 219.713], ["M7", 40.176, 254.867], ["M7", 40.176, 290.021], ["M7", 40.176, 325.175], ["M7", 40.176, 360.329], ["M7", 40.176, 395.483], ["M7", 40.176, 430.637], ["M7", 40.176, 465.791], ["M7", 40.176, 500.945], ["M7", 40.176, 536.099], ["M7", 40.176, 571.253], ["M7", 40.176, 606.407], ["M7", 40.176, 641.561], ["M7", 40.176, 676.715],
    ["M7", 60.528, 8.789], ["M7", 60.528, 43.943], ["M7", 60.528, 79.097], ["M7", 60.528, 114.251], ["M7", 60.528, 149.405], ["M7", 60.528, 184.559], ["M7", 60.528, 219.713], ["M7", 60.528, 254.867], ["M7", 60.528, 290.021], ["M7", 60.528, 325.175], ["M7", 60.528, 360.329], ["M7", 60.528, 395.483], ["M7", 60.528, 430.637], ["M7", 60.528, 465.791], ["M7", 60.528, 500.945], ["M7", 60.528, 536.099], ["M7", 60.528, 571.253], ["M7", 60.528, 606.407], ["M7", 60.528, 641.561], ["M7", 60.528, 676.715],
    ["M7", 80.880, 8.789], ["M7", 80.880, 43.943], ["M7", 80.880, 79.097], ["M7", 80.880, 114.251], ["M7", 80.880, 149.405], ["M7", 80.880, 184.559], ["M7", 80.880, 219.713], ["M7", 80.880, 254.867], ["M7", 80.880, 290.021], ["M7", 80.880, 325.175], ["M7", 80.880, 360.329], ["M7", 80.880, 395.483], ["M7", 80.880, 430.637], ["M7", 80.880, 465.791], ["M7", 80.880, 500.945], ["M7", 80.880, 536.099], ["M7", 80.880, 571.253], ["M7", 80.880, 606.407], ["M7", 80.880, 641.561], ["M7", 80.880, 676.715],
    ["M7", 101.232, 8.789], ["M7", 101.232, 43.943], ["M7", 101.232, 79.097], ["M7", 101.232, 114.251], ["M7", 101.232, 149.405], ["M7", 101.232, 184.559], ["M7", 101.232, 219.713], ["M7", 101.232, 254.867], ["M7", 101.232, 290.021], ["M7", 101.232, 325.175], ["M7", 101.232, 360.329], ["M7", 101.232, 395.483], ["M7", 101.232, 430.637], ["M7", 101.232, 465.791], ["M7", 101.232, 500.945], ["M7", 101.232, 536.099], ["M7", 101.232, 571.253], ["M7", 101.232, 606.407], ["M7", 101.232, 641.561], ["M7", 101.232, 676.715],
    ["M7", 121.584, 8.789], ["M7", 121.584, 43.943], ["M7", 121.584, 79.097], ["M7", 121.584, 114.251], ["M7", 121.584, 149.405], ["M7", 121.584, 184.559], ["M7", 121.584, 219.713], ["M7", 121.584, 254.867], ["M7", 121.584, 290.021], ["M7", 121.584, 325.175], ["M7", 121.584, 360.329], ["M7", 121.584, 395.483], ["M7", 121.584, 430.637], ["M7", 121.584, 465.791], ["M7", 121.584, 500.945], ["M7", 121.584, 536.099], ["M7", 121.584, 571.253], ["M7", 121.584, 606.407], ["M7", 121.584, 641.561], ["M7", 121.584, 676.715],
    ["M7", 141.936, 8.789], ["M7", 141.936, 43.943], ["M7", 141.936, 79.097], ["M7", 141.936, 114.251], ["M7", 141.936, 149.405], ["M7", 141.936, 184.559], ["M7", 141.936, 219.713], ["M7", 141.936, 254.867], ["M7", 141.936, 290.021], ["M7", 141.936, 325.175], ["M7", 141.936, 360.329], ["M7", 141.936, 395.483], ["M7", 141.936, 430.637], ["M7", 141.936, 465.791], ["M7", 141.936, 500.945], ["M7", 141.936, 536.099], ["M7", 141.936, 571.253], ["M7", 141.936, 606.407], ["M7", 141.936, 641.561], ["M7", 141.936, 676.715],
    ["M7", 162.288, 8.789], ["M7", 162.288, 43.943], ["M7", 162.288, 79.097], ["M7", 162.288, 114.251], ["M7", 162.288, 149.405], ["M7", 162.288, 184.559], ["M7", 162.288, 219.713], ["M7", 162.288, 254.867], ["M7", 162.288, 290.021], ["M7", 162.288, 325.175], ["M7", 162.288, 360.329], ["M7", 162.288, 395.483], ["M7", 162.288, 430.637], ["M7", 162.288, 465.791], ["M7", 162.288, 500.945], ["M7", 162.288, 536.099], ["M7", 162.288, 571.253], ["M7", 162.288, 606.407], ["M7", 162.288, 641.561], ["M7", 162.288, 676.715],
    ["M7", 182.640, 8.789], ["M7", 182.640, 43.943], ["M7", 182.640, 79.097], ["M7", 182.640, 114.251], ["M7", 182.640, 149.405], ["M7", 182.640, 184.559], ["M7", 182.640, 219.713], ["M7", 182.640, 254.867], ["M7", 182.640, 290.021], ["M7", 182.640, 325.175], ["M7", 182.640, 360.329], ["M7", 182.640, 395.483], ["M7", 182.640, 430.637], ["M7", 182.640, 465.791], ["M7", 182.640, 500.945], ["M7", 182.640, 536.099], ["M7", 182.640, 571.253], ["M7", 182.640, 606.407], ["M7", 182.640, 641.561], ["M7", 182.640, 676.715],
    ["M7", 202.992, 8.789], ["M7", 202.992, 43.943], ["M7", 202.992, 79.097], ["M7", 202.992, 114.251], ["M7", 202.992, 149.405], ["M7", 202.992, 184.559], ["M7", 202.992, 219.713], ["M7", 202.992, 254.867], ["M7", 202.992, 290.021], ["M7", 202.992, 325.175], ["M7", 202.992, 360.329], ["M7", 202.992, 395.483], ["M7", 202.992, 430.637], ["M7", 202.992, 465.791], ["M7", 202.992, 500.945], ["M7", 202.992, 536.099], ["M7", 202.992, 571.253], ["M7", 202.992, 606.407], ["M7", 202.992, 641.561], ["M7", 202.992, 676.715],
    ["M7", 223.344, 8.789], ["M7", 223.344, 43.943], ["M7", 223.344, 79.097], ["M7", 223.344, 114.251], ["M7", 223.344, 149.405], ["M7", 223.344, 184.559], ["M7", 223.344, 219.713], ["M7", 223.344, 254.867], ["M7", 223.344, 290.021], ["M7", 223.344, 325.175], ["M7", 223.344, 360.329], ["M7", 223.344, 395.483], ["M7", 223.344, 430.637], ["M7", 223.344, 465.791], ["M7", 223.344, 500.945], ["M7", 223.344, 536.099], ["M7", 223.344, 571.253], ["M7", 223.344, 606.407], ["M7", 223.344, 641.561], ["M7", 223.344, 676.715],
    ["M7", 243.696, 8.789], ["M7", 243.696, 43.943], ["M7", 243.696, 79.097], ["M7", 243.696, 114.251], ["M7", 243.696, 149.405], ["M7", 243.696, 184.559], ["M7", 243.696, 219.713], ["M7", 243.696, 254.867], ["M7", 243.696, 290.021], ["M7", 243.696, 325.175], ["M7", 243.696, 360.329], ["M7", 243.696, 395.483], ["M7", 243.696, 430.637], ["M7", 243.696, 465.791], ["M7", 243.696, 500.945], ["M7", 243.696, 536.099], ["M7", 243.696, 571.253], ["M7", 243.696, 606.407], ["M7", 243.696, 641.561], ["M7", 243.696, 676.715],
    ["M7", 264.048, 8.789], ["M7", 264.048, 43.943], ["M7", 264.048, 79.097], ["M7", 264.048, 114.251], ["M7", 264.048, 149.405], ["M7", 264.048, 184.559], ["M7", 264.048, 219.713], ["M7", 264.048, 254.867], ["M7", 264.048, 290.021], ["M7", 264.048, 325.175], ["M7", 264.048, 360.329], ["M7", 264.048, 395.483], ["M7", 264.048, 430.637], ["M7", 264.048, 465.791], ["M7", 264.048, 500.945], ["M7", 264.048, 536.099], ["M7", 264.048, 571.253], ["M7", 264.048, 606.407], ["M7", 264.048, 641.561], ["M7", 264.048, 676.715],
    ["M7", 284.400, 8.789], ["M7", 284.400, 43.943], ["M7", 284.400, 79.097], ["M7", 284.400, 114.251], ["M7", 284.400, 149.405], ["M7", 284.400, 184.559], ["M7", 284.400, 219.713], ["M7", 284.400, 254.867], ["M7", 284.400, 290.021], ["M7", 284.400, 325.175], ["M7", 284.400, 360.329], ["M7", 284.400, 395.483], ["M7", 284.400, 430.637], ["M7", 284.400, 465.791], ["M7", 284.400, 500.945], ["M7", 284.400, 536.099], ["M7", 284.400, 571.253], ["M7", 284.400, 606.407], ["M7", 284.400, 641.561], ["M7", 284.400, 676.715],
    ["M7", 304.752, 8.789], ["M7", 304.752, 43.943], ["M7", 304.752, 79.097], ["M7", 304.752, 114.251], ["M7", 304.752, 149.405], ["M7", 304.752, 184.559], ["M7", 304.752, 219.713], ["M7", 304.752, 254.867], ["M7", 304.752, 290.021], ["M7", 304.752, 325.175], ["M7", 304.752, 360.329], ["M7", 304.752, 395.483], ["M7", 304.752, 430.637], ["M7", 304.752, 465.791], ["M7", 304.752, 500.945], ["M7", 304.752, 536.099], ["M7", 304.752, 571.253], ["M7", 304.752, 606.407], ["M7", 304.752, 641.561], ["M7", 304.752, 676.715],
    ["M7", 325.104, 8.789], ["M7", 325.104, 43.943], ["M7", 325.104, 79.097], ["M7", 325.104, 114.251], ["M7", 325.104, 149.405], ["M7", 325.104, 184.559], ["M7", 325.104, 219.713], ["M7", 325.104, 254.867], ["M7", 325.104, 290.021], ["M7", 325.104, 325.175], ["M7", 325.104, 360.329], ["M7", 325.104, 395.483], ["M7", 325.104, 430.637], ["M7", 325.104, 465.791], ["M7", 325.104, 500.945], ["M7", 325.104, 536.099], ["M7", 325.104, 571.253], ["M7", 325.104, 606.407], ["M7", 325.104, 641.561], ["M7", 325.104, 676.715],
]
sources.VSS = [
    ["M7", 20.880, 26.366], ["M7", 20.880, 61.520], ["M7", 20.880, 96.674], ["M7", 20.880, 131.828], ["M7", 20.880, 166.982], ["M7", 20.880, 202.136], ["M7", 20.880, 237.290], ["M7", 20.880, 272.444], ["M7", 20.880, 307.598], ["M7", 20.880, 342.752], ["M7", 20.880, 377.906], ["M7", 20.880, 413.060], ["M7", 20.880, 448.214], ["M7", 20.880, 483.368], ["M7", 20.880, 518.522], ["M7", 20.880, 553.676], ["M7", 20.880, 588.830], ["M7", 20.880, 623.984], ["M7", 20.880, 659.138], ["M7", 20.880, 694.292],
    ["M7", 41.232, 26.366], ["M7", 41.232, 61.520], ["M7", 41.232, 96.674], ["M7", 41.232, 131.828], ["M7", 41.232, 166.982], ["M7", 41.232, 202.136], ["M7", 41.232, 237.290], ["M7", 41.232, 272.444], ["M7", 41.232, 307.598], ["M7", 41.232, 342.752], ["M7", 41.232, 377.906], ["M7", 41.232, 413.060], ["M7", 41.232, 448.214], ["M7", 41.232, 483.368], ["M7", 41.232, 518.522], ["M7", 41.232, 553.676], ["M7", 41.232, 588.830], ["M7", 41.232, 623.984], ["M7", 41.232, 659.138], ["M7", 41.232, 694.292],
    ["M7", 61.584, 26.366], ["M7", 61.584, 61.520], ["M7", 61.584, 96.674], ["M7", 61.584, 131.828], ["M7", 61.584, 166.982], ["M7", 61.584, 202.136], ["M7", 61.584, 237.290], ["M7", 61.584, 272.444], ["M7", 61.584, 307.598], ["M7", 61.584, 342.752], ["M7", 61.584, 377.906], ["M7", 61.584, 413.060], ["M7", 61.584, 448.214], ["M7", 61.584, 483.368], ["M7", 61.584, 518.522], ["M7", 61.584, 553.676], ["M7", 61.584, 588.830], ["M7", 61.584, 623.984], ["M7", 61.584, 659.138], ["M7", 61.584, 694.292],
    ["M7", 81.936, 26.366], ["M7", 81.936, 61.520], ["M7", 81.936, 96.674], ["M7", 81.936, 131.828], ["M7", 81.936, 166.982], ["M7", 81.936, 202.136], ["M7", 81.936, 237.290], ["M7", 81.936, 272.444], ["M7", 81.936, 307.598], ["M7", 81.936, 342.752], ["M7", 81.936, 377.906], ["M7", 81.936, 413.060], ["M7", 81.936, 448.214], ["M7", 81.936, 483.368], ["M7", 81.936, 518.522], ["M7", 81.936, 553.676], ["M7", 81.936, 588.830], ["M7", 81.936, 623.984], ["M7", 81.936, 659.138], ["M7", 81.936, 694.292],
    ["M7", 102.288, 26.366], ["M7", 102.288, 61.520], ["M7", 102.288, 96.674], ["M7", 102.288, 131.828], ["M7", 102.288, 166.982], ["M7", 102.288, 202.136], ["M7", 102.288, 237.290], ["M7", 102.288, 272.444], ["M7", 102.288, 307.598], ["M7", 102.288, 342.752], ["M7", 102.288, 377.906], ["M7", 102.288, 413.060], ["M7", 102.288, 448.214], ["M7", 102.288, 483.368], ["M7", 102.288, 518.522], ["M7", 102.288, 553.676], ["M7", 102.288, 588.830], ["M7", 102.288, 623.984], ["M7", 102.288, 659.138], ["M7", 102.288, 694.292],
    ["M7", 122.640, 26.366], ["M7", 122.640, 61.520], ["M7", 122.640, 96.674], ["M7", 122.640, 131.828], ["M7", 122.640, 166.982], ["M7", 122.640, 202.136], ["M7", 122.640, 237.290], ["M7", 122.640, 272.444], ["M7", 122.640, 307.598], ["M7", 122.640, 342.752], ["M7", 122.640, 377.906], ["M7", 122.640, 413.060], ["M7", 122.640, 448.214], ["M7", 122.640, 483.368], ["M7", 122.640, 518.522], ["M7", 122.640, 553.676], ["M7", 122.640, 588.830], ["M7", 122.640, 623.984], ["M7", 122.640, 659.138], ["M7", 122.640, 694.292],
    ["M7", 142.992, 26.366], ["M7", 142.992, 61.520], ["M7", 142.992, 96.674], ["M7", 142.992, 131.828], ["M7", 142.992, 166.982], ["M7", 142.992, 202.136], ["M7", 142.992, 237.290], ["M7", 142.992, 272.444], ["M7", 142.992, 307.598], ["M7", 142.992, 342.752], ["M7", 142.992, 377.906], ["M7", 142.992, 413.060], ["M7", 142.992, 448.214], ["M7", 142.992, 483.368], ["M7", 142.992, 518.522], ["M7", 142.992, 553.676], ["M7", 142.992, 588.830], ["M7", 142.992, 623.984], ["M7", 142.992, 659.138], ["M7", 142.992, 694.292],
    ["M7", 163.344, 26.366], ["M7", 163.344, 61.520], ["M7", 163.344, 96.674], ["M7", 163.344, 131.828], ["M7", 163.344, 166.982], ["M7", 163.344, 202.136], ["M7", 163.344, 237.290], ["M7", 163.344, 272.444], ["M7", 163.344, 307.598], ["M7", 163.344, 342.752], ["M7", 163.344, 377.906], ["M7", 163.344, 413.060], ["M7", 163.344, 448.214], ["M7", 163.344, 483.368], ["M7", 163.344, 518.522], ["M7", 163.344, 553.676], ["M7", 163.344, 588.830], ["M7", 163.344, 623.984], ["M7", 163.344, 659.138], ["M7", 163.344, 694.292],
    ["M7", 183.696, 26.366], ["M7", 183.696, 61.520], ["M7", 183.696, 96.674], ["M7", 183.696, 131.828], ["M7", 183.696, 166.982], ["M7", 183.696, 202.136], ["M7", 183.696, 237.290], ["M7", 183.696, 272.444], ["M7", 183.696, 307.598], ["M7", 183.696, 342.752], ["M7", 183.696, 377.906], ["M7", 183.696, 413.060], ["M7", 183.696, 448.214], ["M7", 183.696, 483.368], ["M7", 183.696, 518.522], ["M7", 183.696, 553.676], ["M7", 183.696, 588.830], ["M7", 183.696, 623.984], ["M7", 183.696, 659.138], ["M7", 183.696, 694.292],
    ["M7", 204.048, 26.366], ["M7", 204.048, 61.520], ["M7", 204.048, 96.674], ["M7", 204.048, 131.828], ["M7", 204.048, 166.982], ["M7", 204.048, 202.136], ["M7", 204.048, 237.290], ["M7", 204.048, 272.444], ["M7", 204.048, 307.598], ["M7", 204.048, 342.752], ["M7", 204.048, 377.906], ["M7", 204.048, 413.060], ["M7", 204.048, 448.214], ["M7", 204.048, 483.368], ["M7", 204.048, 518.522], ["M7", 204.048, 553.676], ["M7", 204.048, 588.830], ["M7", 204.048, 623.984], ["M7", 204.048, 659.138], ["M7", 204.048, 694.292],
    ["M7", 224.400, 26.366], ["M7", 224.400, 61.520], ["M7", 224.400, 96.674], ["M7", 224.400, 131.828], ["M7", 224.400, 166.982], ["M7", 224.400, 202.136], ["M7", 224.400, 237.290], ["M7", 224.400, 272.444], ["M7", 224.400, 307.598], ["M7", 224.400, 342.752], ["M7", 224.400, 377.906], ["M7", 224.400, 413.060], ["M7", 224.400, 448.214], ["M7", 224.400, 483.368], ["M7", 224.400, 518.522], ["M7", 224.400, 553.676], ["M7", 224.400, 588.830], ["M7", 224.400, 623.984], ["M7", 224.400, 659.138], ["M7", 224.400, 694.292],
    ["M7", 244.752, 26.366], ["M7", 244.752, 61.520], ["M7", 244.752, 96.674], ["M7", 244.752, 131.828], ["M7", 244.752, 166.982], ["M7", 244.752, 202.136], ["M7", 244.752, 237.290], ["M7", 244.752, 272.444], ["M7", 244.752, 307.598], ["M7", 244.752, 342.752], ["M7", 244.752, 377.906], ["M7", 244.752, 413.060], ["M7", 244.752, 448.214], ["M7", 244.752, 483.368], ["M7", 244.752, 518.522], ["M7", 244.752, 553.676], ["M7", 244.752, 588.830], ["M7", 244.752, 623.984], ["M7", 244.752, 659.138], ["M7", 244.752, 694.292],
    ["M7", 265.104, 26.366], ["M7", 265.104, 61.520], ["M7", 265.104, 96.674], ["M7", 265.104, 131.828], ["M7", 265.104, 166.982], ["M7", 265.104, 202.136], ["M7", 265.104, 237.290], ["M7", 265.104, 272.444], ["M7", 265.104, 307.598], ["M7", 265.104, 342.752], ["M7", 265.104, 377.906], ["M7", 265.104, 413.060], ["M7", 265.104, 448.214], ["M7", 265.104, 483.368], ["M7", 265.104, 518.522], ["M7", 265.104, 553.676], ["M7", 265.104, 588.830], ["M7", 265.104, 623.984], ["M7", 265.104, 659.138], ["M7", 265.104, 694.292],
    ["M7", 285.456, 26.366], ["M7", 285.456, 61.520], ["M7", 285.456, 96.674], ["M7", 285.456, 131.828], ["M7", 285.456, 166.982], ["M7", 285.456, 202.136], ["M7", 285.456, 237.290], ["M7", 285.456, 272.444], ["M7", 285.456, 307.598], ["M7", 285.456, 342.752], ["M7", 285.456, 377.906], ["M7", 285.456, 413.060], ["M7", 285.456, 448.214], ["M7", 285.456, 483.368], ["M7", 285.456, 518.522], ["M7", 285.456, 553.676], ["M7", 285.456, 588.830], ["M7", 285.456, 623.984], ["M7", 285.456, 659.138], ["M7", 285.456, 694.292],
    ["M7", 305.808, 26.366], ["M7", 305.808, 61.520], ["M7", 305.808, 96.674], ["M7", 305.808, 131.828], ["M7", 305.808, 166.982], ["M7", 305.808, 202.136], ["M7", 305.808, 237.290], ["M7", 305.808, 272.444], ["M7", 305.808, 307.598], ["M7", 305.808, 342.752], ["M7", 305.808, 377.906], ["M7", 305.808, 413.060], ["M7", 305.808, 448.214], ["M7", 305.808, 483.368], ["M7", 305.808, 518.522], ["M7", 305.808, 553.676], ["M7", 305.808, 588.830], ["M7", 305.808, 623.984], ["M7", 305.808, 659.138], ["M7", 305.808, 694.292],
    ["M7", 326.160, 26.366], ["M7", 326.160, 61.520], ["M7", 326.160, 96.674], ["M7", 326.160, 131.828], ["M7", 326.160, 166.982], ["M7", 326.160, 202.136], ["M7", 326.160, 237.290], ["M7", 326.160, 272.444], ["M7", 326.160, 307.598], ["M7", 326.160, 342.752], ["M7", 326.160, 377.906], ["M7", 326.160, 413.060], ["M7", 326.160, 448.214], ["M7", 326.160, 483.368], ["M7", 326.160, 518.522], ["M7", 326.160, 553.676], ["M7", 326.160, 588.830], ["M7", 326.160, 623.984], ["M7", 326.160, 659.138], ["M7", 326.160, 694.292],
]

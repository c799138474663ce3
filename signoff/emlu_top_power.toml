# Feed points of the unit top's grid, shared by both revisions at every grade, whose floorplans
# and grids are the same: where the chip's M8 supply straps cross our M7 straps. We take the
# chip's straps as one VDD and one VSS every twentieth of the unit's height, VSS half a pitch
# above VDD. Each line holds one of the M7 straps of its net, from west to east; the straps at
# the die's east and west edges, which stop at the strips, get the points within their span. The
# lines below are generated:
# written by scripts/power_sources.py from build/emlu_top/2_floorplan.def: 39 M7 straps of each net, chip straps every 35.140 um
[power]
sources.VDD = [
    ["M7", 0.976, 79.066], ["M7", 0.976, 114.207], ["M7", 0.976, 149.347], ["M7", 0.976, 184.488], ["M7", 0.976, 219.628], ["M7", 0.976, 254.769], ["M7", 0.976, 289.909], ["M7", 0.976, 325.050], ["M7", 0.976, 360.190], ["M7", 0.976, 395.331], ["M7", 0.976, 430.471], ["M7", 0.976, 465.612], ["M7", 0.976, 500.752], ["M7", 0.976, 535.893], ["M7", 0.976, 571.033],
    ["M7", 4.472, 8.785], ["M7", 4.472, 43.926], ["M7", 4.472, 79.066], ["M7", 4.472, 114.207], ["M7", 4.472, 149.347], ["M7", 4.472, 184.488], ["M7", 4.472, 219.628], ["M7", 4.472, 254.769], ["M7", 4.472, 289.909], ["M7", 4.472, 325.050], ["M7", 4.472, 360.190], ["M7", 4.472, 395.331], ["M7", 4.472, 430.471], ["M7", 4.472, 465.612], ["M7", 4.472, 500.752], ["M7", 4.472, 535.893], ["M7", 4.472, 571.033], ["M7", 4.472, 606.174], ["M7", 4.472, 641.314], ["M7", 4.472, 676.455],
    ["M7", 14.248, 8.785], ["M7", 14.248, 43.926], ["M7", 14.248, 79.066], ["M7", 14.248, 114.207], ["M7", 14.248, 149.347], ["M7", 14.248, 184.488], ["M7", 14.248, 219.628], ["M7", 14.248, 254.769], ["M7", 14.248, 289.909], ["M7", 14.248, 325.050], ["M7", 14.248, 360.190], ["M7", 14.248, 395.331], ["M7", 14.248, 430.471], ["M7", 14.248, 465.612], ["M7", 14.248, 500.752], ["M7", 14.248, 535.893], ["M7", 14.248, 571.033], ["M7", 14.248, 606.174], ["M7", 14.248, 641.314], ["M7", 14.248, 676.455],
    ["M7", 24.248, 8.785], ["M7", 24.248, 43.926], ["M7", 24.248, 79.066], ["M7", 24.248, 114.207], ["M7", 24.248, 149.347], ["M7", 24.248, 184.488], ["M7", 24.248, 219.628], ["M7", 24.248, 254.769], ["M7", 24.248, 289.909], ["M7", 24.248, 325.050], ["M7", 24.248, 360.190], ["M7", 24.248, 395.331], ["M7", 24.248, 430.471], ["M7", 24.248, 465.612], ["M7", 24.248, 500.752], ["M7", 24.248, 535.893], ["M7", 24.248, 571.033], ["M7", 24.248, 606.174], ["M7", 24.248, 641.314], ["M7", 24.248, 676.455],
    ["M7", 34.024, 8.785], ["M7", 34.024, 43.926], ["M7", 34.024, 79.066], ["M7", 34.024, 114.207], ["M7", 34.024, 149.347], ["M7", 34.024, 184.488], ["M7", 34.024, 219.628], ["M7", 34.024, 254.769], ["M7", 34.024, 289.909], ["M7", 34.024, 325.050], ["M7", 34.024, 360.190], ["M7", 34.024, 395.331], ["M7", 34.024, 430.471], ["M7", 34.024, 465.612], ["M7", 34.024, 500.752], ["M7", 34.024, 535.893], ["M7", 34.024, 571.033], ["M7", 34.024, 606.174], ["M7", 34.024, 641.314], ["M7", 34.024, 676.455],
    ["M7", 44.024, 8.785], ["M7", 44.024, 43.926], ["M7", 44.024, 79.066], ["M7", 44.024, 114.207], ["M7", 44.024, 149.347], ["M7", 44.024, 184.488], ["M7", 44.024, 219.628], ["M7", 44.024, 254.769], ["M7", 44.024, 289.909], ["M7", 44.024, 325.050], ["M7", 44.024, 360.190], ["M7", 44.024, 395.331], ["M7", 44.024, 430.471], ["M7", 44.024, 465.612], ["M7", 44.024, 500.752], ["M7", 44.024, 535.893], ["M7", 44.024, 571.033], ["M7", 44.024, 606.174], ["M7", 44.024, 641.314], ["M7", 44.024, 676.455],
    ["M7", 53.800, 8.785], ["M7", 53.800, 43.926], ["M7", 53.800, 79.066], ["M7", 53.800, 114.207], ["M7", 53.800, 149.347], ["M7", 53.800, 184.488], ["M7", 53.800, 219.628], ["M7", 53.800, 254.769], ["M7", 53.800, 289.909], ["M7", 53.800, 325.050], ["M7", 53.800, 360.190], ["M7", 53.800, 395.331], ["M7", 53.800, 430.471], ["M7", 53.800, 465.612], ["M7", 53.800, 500.752], ["M7", 53.800, 535.893], ["M7", 53.800, 571.033], ["M7", 53.800, 606.174], ["M7", 53.800, 641.314], ["M7", 53.800, 676.455],
    ["M7", 63.800, 8.785], ["M7", 63.800, 43.926], ["M7", 63.800, 79.066], ["M7", 63.800, 114.207], ["M7", 63.800, 149.347], ["M7", 63.800, 184.488], ["M7", 63.800, 219.628], ["M7", 63.800, 254.769], ["M7", 63.800, 289.909], ["M7", 63.800, 325.050], ["M7", 63.800, 360.190], ["M7", 63.800, 395.331], ["M7", 63.800, 430.471], ["M7", 63.800, 465.612], ["M7", 63.800, 500.752], ["M7", 63.800, 535.893], ["M7", 63.800, 571.033], ["M7", 63.800, 606.174], ["M7", 63.800, 641.314], ["M7", 63.800, 676.455],
    ["M7", 73.576, 8.785], ["M7", 73.576, 43.926], ["M7", 73.576, 79.066], ["M7", 73.576, 114.207], ["M7", 73.576, 149.347], ["M7", 73.576, 184.488], ["M7", 73.576, 219.628], ["M7", 73.576, 254.769], ["M7", 73.576, 289.909], ["M7", 73.576, 325.050], ["M7", 73.576, 360.190], ["M7", 73.576, 395.331], ["M7", 73.576, 430.471], ["M7", 73.576, 465.612], ["M7", 73.576, 500.752], ["M7", 73.576, 535.893], ["M7", 73.576, 571.033], ["M7", 73.576, 606.174], ["M7", 73.576, 641.314], ["M7", 73.576, 676.455],
    ["M7", 83.576, 8.785], ["M7", 83.576, 43.926], ["M7", 83.576, 79.066], ["M7", 83.576, 114.207], ["M7", 83.576, 149.347], ["M7", 83.576, 184.488], ["M7", 83.576, 219.628], ["M7", 83.576, 254.769], ["M7", 83.576, 289.909], ["M7", 83.576, 325.050], ["M7", 83.576, 360.190], ["M7", 83.576, 395.331], ["M7", 83.576, 430.471], ["M7", 83.576, 465.612], ["M7", 83.576, 500.752], ["M7", 83.576, 535.893], ["M7", 83.576, 571.033], ["M7", 83.576, 606.174], ["M7", 83.576, 641.314], ["M7", 83.576, 676.455],
    ["M7", 93.352, 8.785], ["M7", 93.352, 43.926], ["M7", 93.352, 79.066], ["M7", 93.352, 114.207], ["M7", 93.352, 149.347], ["M7", 93.352, 184.488], ["M7", 93.352, 219.628], ["M7", 93.352, 254.769], ["M7", 93.352, 289.909], ["M7", 93.352, 325.050], ["M7", 93.352, 360.190], ["M7", 93.352, 395.331], ["M7", 93.352, 430.471], ["M7", 93.352, 465.612], ["M7", 93.352, 500.752], ["M7", 93.352, 535.893], ["M7", 93.352, 571.033], ["M7", 93.352, 606.174], ["M7", 93.352, 641.314], ["M7", 93.352, 676.455],
    ["M7", 103.352, 8.785], ["M7", 103.352, 43.926], ["M7", 103.352, 79.066], ["M7", 103.352, 114.207], ["M7", 103.352, 149.347], ["M7", 103.352, 184.488], ["M7", 103.352, 219.628], ["M7", 103.352, 254.769], ["M7", 103.352, 289.909], ["M7", 103.352, 325.050], ["M7", 103.352, 360.190], ["M7", 103.352, 395.331], ["M7", 103.352, 430.471], ["M7", 103.352, 465.612], ["M7", 103.352, 500.752], ["M7", 103.352, 535.893], ["M7", 103.352, 571.033], ["M7", 103.352, 606.174], ["M7", 103.352, 641.314], ["M7", 103.352, 676.455],
    ["M7", 113.128, 8.785], ["M7", 113.128, 43.926], ["M7", 113.128, 79.066], ["M7", 113.128, 114.207], ["M7", 113.128, 149.347], ["M7", 113.128, 184.488], ["M7", 113.128, 219.628], ["M7", 113.128, 254.769], ["M7", 113.128, 289.909], ["M7", 113.128, 325.050], ["M7", 113.128, 360.190], ["M7", 113.128, 395.331], ["M7", 113.128, 430.471], ["M7", 113.128, 465.612], ["M7", 113.128, 500.752], ["M7", 113.128, 535.893], ["M7", 113.128, 571.033], ["M7", 113.128, 606.174], ["M7", 113.128, 641.314], ["M7", 113.128, 676.455],
    ["M7", 123.128, 8.785], ["M7", 123.128, 43.926], ["M7", 123.128, 79.066], ["M7", 123.128, 114.207], ["M7", 123.128, 149.347], ["M7", 123.128, 184.488], ["M7", 123.128, 219.628], ["M7", 123.128, 254.769], ["M7", 123.128, 289.909], ["M7", 123.128, 325.050], ["M7", 123.128, 360.190], ["M7", 123.128, 395.331], ["M7", 123.128, 430.471], ["M7", 123.128, 465.612], ["M7", 123.128, 500.752], ["M7", 123.128, 535.893], ["M7", 123.128, 571.033], ["M7", 123.128, 606.174], ["M7", 123.128, 641.314], ["M7", 123.128, 676.455],
    ["M7", 132.904, 8.785], ["M7", 132.904, 43.926], ["M7", 132.904, 79.066], ["M7", 132.904, 114.207], ["M7", 132.904, 149.347], ["M7", 132.904, 184.488], ["M7", 132.904, 219.628], ["M7", 132.904, 254.769], ["M7", 132.904, 289.909], ["M7", 132.904, 325.050], ["M7", 132.904, 360.190], ["M7", 132.904, 395.331], ["M7", 132.904, 430.471], ["M7", 132.904, 465.612], ["M7", 132.904, 500.752], ["M7", 132.904, 535.893], ["M7", 132.904, 571.033], ["M7", 132.904, 606.174], ["M7", 132.904, 641.314], ["M7", 132.904, 676.455],
    ["M7", 142.904, 8.785], ["M7", 142.904, 43.926], ["M7", 142.904, 79.066], ["M7", 142.904, 114.207], ["M7", 142.904, 149.347], ["M7", 142.904, 184.488], ["M7", 142.904, 219.628], ["M7", 142.904, 254.769], ["M7", 142.904, 289.909], ["M7", 142.904, 325.050], ["M7", 142.904, 360.190], ["M7", 142.904, 395.331], ["M7", 142.904, 430.471], ["M7", 142.904, 465.612], ["M7", 142.904, 500.752], ["M7", 142.904, 535.893], ["M7", 142.904, 571.033], ["M7", 142.904, 606.174], ["M7", 142.904, 641.314], ["M7", 142.904, 676.455],
    ["M7", 152.680, 8.785], ["M7", 152.680, 43.926], ["M7", 152.680, 79.066], ["M7", 152.680, 114.207], ["M7", 152.680, 149.347], ["M7", 152.680, 184.488], ["M7", 152.680, 219.628], ["M7", 152.680, 254.769], ["M7", 152.680, 289.909], ["M7", 152.680, 325.050], ["M7", 152.680, 360.190], ["M7", 152.680, 395.331], ["M7", 152.680, 430.471], ["M7", 152.680, 465.612], ["M7", 152.680, 500.752], ["M7", 152.680, 535.893], ["M7", 152.680, 571.033], ["M7", 152.680, 606.174], ["M7", 152.680, 641.314], ["M7", 152.680, 676.455],
    ["M7", 162.680, 8.785], ["M7", 162.680, 43.926], ["M7", 162.680, 79.066], ["M7", 162.680, 114.207], ["M7", 162.680, 149.347], ["M7", 162.680, 184.488], ["M7", 162.680, 219.628], ["M7", 162.680, 254.769], ["M7", 162.680, 289.909], ["M7", 162.680, 325.050], ["M7", 162.680, 360.190], ["M7", 162.680, 395.331], ["M7", 162.680, 430.471], ["M7", 162.680, 465.612], ["M7", 162.680, 500.752], ["M7", 162.680, 535.893], ["M7", 162.680, 571.033], ["M7", 162.680, 606.174], ["M7", 162.680, 641.314], ["M7", 162.680, 676.455],
    ["M7", 172.456, 8.785], ["M7", 172.456, 43.926], ["M7", 172.456, 79.066], ["M7", 172.456, 114.207], ["M7", 172.456, 149.347], ["M7", 172.456, 184.488], ["M7", 172.456, 219.628], ["M7", 172.456, 254.769], ["M7", 172.456, 289.909], ["M7", 172.456, 325.050], ["M7", 172.456, 360.190], ["M7", 172.456, 395.331], ["M7", 172.456, 430.471], ["M7", 172.456, 465.612], ["M7", 172.456, 500.752], ["M7", 172.456, 535.893], ["M7", 172.456, 571.033], ["M7", 172.456, 606.174], ["M7", 172.456, 641.314], ["M7", 172.456, 676.455],
    ["M7", 177.456, 8.785], ["M7", 177.456, 43.926], ["M7", 177.456, 79.066], ["M7", 177.456, 114.207], ["M7", 177.456, 149.347], ["M7", 177.456, 184.488], ["M7", 177.456, 219.628], ["M7", 177.456, 254.769], ["M7", 177.456, 289.909], ["M7", 177.456, 325.050], ["M7", 177.456, 360.190], ["M7", 177.456, 395.331], ["M7", 177.456, 430.471], ["M7", 177.456, 465.612], ["M7", 177.456, 500.752], ["M7", 177.456, 535.893], ["M7", 177.456, 571.033], ["M7", 177.456, 606.174], ["M7", 177.456, 641.314], ["M7", 177.456, 676.455],
    ["M7", 182.456, 8.785], ["M7", 182.456, 43.926], ["M7", 182.456, 79.066], ["M7", 182.456, 114.207], ["M7", 182.456, 149.347], ["M7", 182.456, 184.488], ["M7", 182.456, 219.628], ["M7", 182.456, 254.769], ["M7", 182.456, 289.909], ["M7", 182.456, 325.050], ["M7", 182.456, 360.190], ["M7", 182.456, 395.331], ["M7", 182.456, 430.471], ["M7", 182.456, 465.612], ["M7", 182.456, 500.752], ["M7", 182.456, 535.893], ["M7", 182.456, 571.033], ["M7", 182.456, 606.174], ["M7", 182.456, 641.314], ["M7", 182.456, 676.455],
    ["M7", 192.232, 8.785], ["M7", 192.232, 43.926], ["M7", 192.232, 79.066], ["M7", 192.232, 114.207], ["M7", 192.232, 149.347], ["M7", 192.232, 184.488], ["M7", 192.232, 219.628], ["M7", 192.232, 254.769], ["M7", 192.232, 289.909], ["M7", 192.232, 325.050], ["M7", 192.232, 360.190], ["M7", 192.232, 395.331], ["M7", 192.232, 430.471], ["M7", 192.232, 465.612], ["M7", 192.232, 500.752], ["M7", 192.232, 535.893], ["M7", 192.232, 571.033], ["M7", 192.232, 606.174], ["M7", 192.232, 641.314], ["M7", 192.232, 676.455],
    ["M7", 202.232, 8.785], ["M7", 202.232, 43.926], ["M7", 202.232, 79.066], ["M7", 202.232, 114.207], ["M7", 202.232, 149.347], ["M7", 202.232, 184.488], ["M7", 202.232, 219.628], ["M7", 202.232, 254.769], ["M7", 202.232, 289.909], ["M7", 202.232, 325.050], ["M7", 202.232, 360.190], ["M7", 202.232, 395.331], ["M7", 202.232, 430.471], ["M7", 202.232, 465.612], ["M7", 202.232, 500.752], ["M7", 202.232, 535.893], ["M7", 202.232, 571.033], ["M7", 202.232, 606.174], ["M7", 202.232, 641.314], ["M7", 202.232, 676.455],
    ["M7", 212.008, 8.785], ["M7", 212.008, 43.926], ["M7", 212.008, 79.066], ["M7", 212.008, 114.207], ["M7", 212.008, 149.347], ["M7", 212.008, 184.488], ["M7", 212.008, 219.628], ["M7", 212.008, 254.769], ["M7", 212.008, 289.909], ["M7", 212.008, 325.050], ["M7", 212.008, 360.190], ["M7", 212.008, 395.331], ["M7", 212.008, 430.471], ["M7", 212.008, 465.612], ["M7", 212.008, 500.752], ["M7", 212.008, 535.893], ["M7", 212.008, 571.033], ["M7", 212.008, 606.174], ["M7", 212.008, 641.314], ["M7", 212.008, 676.455],
    ["M7", 222.008, 8.785], ["M7", 222.008, 43.926], ["M7", 222.008, 79.066], ["M7", 222.008, 114.207], ["M7", 222.008, 149.347], ["M7", 222.008, 184.488], ["M7", 222.008, 219.628], ["M7", 222.008, 254.769], ["M7", 222.008, 289.909], ["M7", 222.008, 325.050], ["M7", 222.008, 360.190], ["M7", 222.008, 395.331], ["M7", 222.008, 430.471], ["M7", 222.008, 465.612], ["M7", 222.008, 500.752], ["M7", 222.008, 535.893], ["M7", 222.008, 571.033], ["M7", 222.008, 606.174], ["M7", 222.008, 641.314], ["M7", 222.008, 676.455],
    ["M7", 231.784, 8.785], ["M7", 231.784, 43.926], ["M7", 231.784, 79.066], ["M7", 231.784, 114.207], ["M7", 231.784, 149.347], ["M7", 231.784, 184.488], ["M7", 231.784, 219.628], ["M7", 231.784, 254.769], ["M7", 231.784, 289.909], ["M7", 231.784, 325.050], ["M7", 231.784, 360.190], ["M7", 231.784, 395.331], ["M7", 231.784, 430.471], ["M7", 231.784, 465.612], ["M7", 231.784, 500.752], ["M7", 231.784, 535.893], ["M7", 231.784, 571.033], ["M7", 231.784, 606.174], ["M7", 231.784, 641.314], ["M7", 231.784, 676.455],
    ["M7", 241.784, 8.785], ["M7", 241.784, 43.926], ["M7", 241.784, 79.066], ["M7", 241.784, 114.207], ["M7", 241.784, 149.347], ["M7", 241.784, 184.488], ["M7", 241.784, 219.628], ["M7", 241.784, 254.769], ["M7", 241.784, 289.909], ["M7", 241.784, 325.050], ["M7", 241.784, 360.190], ["M7", 241.784, 395.331], ["M7", 241.784, 430.471], ["M7", 241.784, 465.612], ["M7", 241.784, 500.752], ["M7", 241.784, 535.893], ["M7", 241.784, 571.033], ["M7", 241.784, 606.174], ["M7", 241.784, 641.314], ["M7", 241.784, 676.455],
    ["M7", 251.560, 8.785], ["M7", 251.560, 43.926], ["M7", 251.560, 79.066], ["M7", 251.560, 114.207], ["M7", 251.560, 149.347], ["M7", 251.560, 184.488], ["M7", 251.560, 219.628], ["M7", 251.560, 254.769], ["M7", 251.560, 289.909], ["M7", 251.560, 325.050], ["M7", 251.560, 360.190], ["M7", 251.560, 395.331], ["M7", 251.560, 430.471], ["M7", 251.560, 465.612], ["M7", 251.560, 500.752], ["M7", 251.560, 535.893], ["M7", 251.560, 571.033], ["M7", 251.560, 606.174], ["M7", 251.560, 641.314], ["M7", 251.560, 676.455],
    ["M7", 261.560, 8.785], ["M7", 261.560, 43.926], ["M7", 261.560, 79.066], ["M7", 261.560, 114.207], ["M7", 261.560, 149.347], ["M7", 261.560, 184.488], ["M7", 261.560, 219.628], ["M7", 261.560, 254.769], ["M7", 261.560, 289.909], ["M7", 261.560, 325.050], ["M7", 261.560, 360.190], ["M7", 261.560, 395.331], ["M7", 261.560, 430.471], ["M7", 261.560, 465.612], ["M7", 261.560, 500.752], ["M7", 261.560, 535.893], ["M7", 261.560, 571.033], ["M7", 261.560, 606.174], ["M7", 261.560, 641.314], ["M7", 261.560, 676.455],
    ["M7", 271.336, 8.785], ["M7", 271.336, 43.926], ["M7", 271.336, 79.066], ["M7", 271.336, 114.207], ["M7", 271.336, 149.347], ["M7", 271.336, 184.488], ["M7", 271.336, 219.628], ["M7", 271.336, 254.769], ["M7", 271.336, 289.909], ["M7", 271.336, 325.050], ["M7", 271.336, 360.190], ["M7", 271.336, 395.331], ["M7", 271.336, 430.471], ["M7", 271.336, 465.612], ["M7", 271.336, 500.752], ["M7", 271.336, 535.893], ["M7", 271.336, 571.033], ["M7", 271.336, 606.174], ["M7", 271.336, 641.314], ["M7", 271.336, 676.455],
    ["M7", 281.336, 8.785], ["M7", 281.336, 43.926], ["M7", 281.336, 79.066], ["M7", 281.336, 114.207], ["M7", 281.336, 149.347], ["M7", 281.336, 184.488], ["M7", 281.336, 219.628], ["M7", 281.336, 254.769], ["M7", 281.336, 289.909], ["M7", 281.336, 325.050], ["M7", 281.336, 360.190], ["M7", 281.336, 395.331], ["M7", 281.336, 430.471], ["M7", 281.336, 465.612], ["M7", 281.336, 500.752], ["M7", 281.336, 535.893], ["M7", 281.336, 571.033], ["M7", 281.336, 606.174], ["M7", 281.336, 641.314], ["M7", 281.336, 676.455],
    ["M7", 291.112, 8.785], ["M7", 291.112, 43.926], ["M7", 291.112, 79.066], ["M7", 291.112, 114.207], ["M7", 291.112, 149.347], ["M7", 291.112, 184.488], ["M7", 291.112, 219.628], ["M7", 291.112, 254.769], ["M7", 291.112, 289.909], ["M7", 291.112, 325.050], ["M7", 291.112, 360.190], ["M7", 291.112, 395.331], ["M7", 291.112, 430.471], ["M7", 291.112, 465.612], ["M7", 291.112, 500.752], ["M7", 291.112, 535.893], ["M7", 291.112, 571.033], ["M7", 291.112, 606.174], ["M7", 291.112, 641.314], ["M7", 291.112, 676.455],
    ["M7", 301.112, 8.785], ["M7", 301.112, 43.926], ["M7", 301.112, 79.066], ["M7", 301.112, 114.207], ["M7", 301.112, 149.347], ["M7", 301.112, 184.488], ["M7", 301.112, 219.628], ["M7", 301.112, 254.769], ["M7", 301.112, 289.909], ["M7", 301.112, 325.050], ["M7", 301.112, 360.190], ["M7", 301.112, 395.331], ["M7", 301.112, 430.471], ["M7", 301.112, 465.612], ["M7", 301.112, 500.752], ["M7", 301.112, 535.893], ["M7", 301.112, 571.033], ["M7", 301.112, 606.174], ["M7", 301.112, 641.314], ["M7", 301.112, 676.455],
    ["M7", 310.888, 8.785], ["M7", 310.888, 43.926], ["M7", 310.888, 79.066], ["M7", 310.888, 114.207], ["M7", 310.888, 149.347], ["M7", 310.888, 184.488], ["M7", 310.888, 219.628], ["M7", 310.888, 254.769], ["M7", 310.888, 289.909], ["M7", 310.888, 325.050], ["M7", 310.888, 360.190], ["M7", 310.888, 395.331], ["M7", 310.888, 430.471], ["M7", 310.888, 465.612], ["M7", 310.888, 500.752], ["M7", 310.888, 535.893], ["M7", 310.888, 571.033], ["M7", 310.888, 606.174], ["M7", 310.888, 641.314], ["M7", 310.888, 676.455],
    ["M7", 320.888, 8.785], ["M7", 320.888, 43.926], ["M7", 320.888, 79.066], ["M7", 320.888, 114.207], ["M7", 320.888, 149.347], ["M7", 320.888, 184.488], ["M7", 320.888, 219.628], ["M7", 320.888, 254.769], ["M7", 320.888, 289.909], ["M7", 320.888, 325.050], ["M7", 320.888, 360.190], ["M7", 320.888, 395.331], ["M7", 320.888, 430.471], ["M7", 320.888, 465.612], ["M7", 320.888, 500.752], ["M7", 320.888, 535.893], ["M7", 320.888, 571.033], ["M7", 320.888, 606.174], ["M7", 320.888, 641.314], ["M7", 320.888, 676.455],
    ["M7", 330.664, 8.785], ["M7", 330.664, 43.926], ["M7", 330.664, 79.066], ["M7", 330.664, 114.207], ["M7", 330.664, 149.347], ["M7", 330.664, 184.488], ["M7", 330.664, 219.628], ["M7", 330.664, 254.769], ["M7", 330.664, 289.909], ["M7", 330.664, 325.050], ["M7", 330.664, 360.190], ["M7", 330.664, 395.331], ["M7", 330.664, 430.471], ["M7", 330.664, 465.612], ["M7", 330.664, 500.752], ["M7", 330.664, 535.893], ["M7", 330.664, 571.033], ["M7", 330.664, 606.174], ["M7", 330.664, 641.314], ["M7", 330.664, 676.455],
    ["M7", 340.664, 8.785], ["M7", 340.664, 43.926], ["M7", 340.664, 79.066], ["M7", 340.664, 114.207], ["M7", 340.664, 149.347], ["M7", 340.664, 184.488], ["M7", 340.664, 219.628], ["M7", 340.664, 254.769], ["M7", 340.664, 289.909], ["M7", 340.664, 325.050], ["M7", 340.664, 360.190], ["M7", 340.664, 395.331], ["M7", 340.664, 430.471], ["M7", 340.664, 465.612], ["M7", 340.664, 500.752], ["M7", 340.664, 535.893], ["M7", 340.664, 571.033], ["M7", 340.664, 606.174], ["M7", 340.664, 641.314], ["M7", 340.664, 676.455],
    ["M7", 350.440, 8.785], ["M7", 350.440, 43.926], ["M7", 350.440, 79.066], ["M7", 350.440, 114.207], ["M7", 350.440, 149.347], ["M7", 350.440, 184.488], ["M7", 350.440, 219.628], ["M7", 350.440, 254.769], ["M7", 350.440, 289.909], ["M7", 350.440, 325.050], ["M7", 350.440, 360.190], ["M7", 350.440, 395.331], ["M7", 350.440, 430.471], ["M7", 350.440, 465.612], ["M7", 350.440, 500.752], ["M7", 350.440, 535.893], ["M7", 350.440, 571.033], ["M7", 350.440, 606.174], ["M7", 350.440, 641.314], ["M7", 350.440, 676.455],
    ["M7", 353.936, 79.066], ["M7", 353.936, 114.207], ["M7", 353.936, 149.347], ["M7", 353.936, 184.488], ["M7", 353.936, 219.628], ["M7", 353.936, 254.769], ["M7", 353.936, 289.909], ["M7", 353.936, 325.050], ["M7", 353.936, 360.190], ["M7", 353.936, 395.331], ["M7", 353.936, 430.471], ["M7", 353.936, 465.612], ["M7", 353.936, 500.752], ["M7", 353.936, 535.893], ["M7", 353.936, 571.033],
]
sources.VSS = [
    ["M7", 2.064, 61.496], ["M7", 2.064, 96.636], ["M7", 2.064, 131.777], ["M7", 2.064, 166.917], ["M7", 2.064, 202.058], ["M7", 2.064, 237.198], ["M7", 2.064, 272.339], ["M7", 2.064, 307.479], ["M7", 2.064, 342.620], ["M7", 2.064, 377.760], ["M7", 2.064, 412.901], ["M7", 2.064, 448.041], ["M7", 2.064, 483.182], ["M7", 2.064, 518.322], ["M7", 2.064, 553.463],
    ["M7", 5.528, 26.355], ["M7", 5.528, 61.496], ["M7", 5.528, 96.636], ["M7", 5.528, 131.777], ["M7", 5.528, 166.917], ["M7", 5.528, 202.058], ["M7", 5.528, 237.198], ["M7", 5.528, 272.339], ["M7", 5.528, 307.479], ["M7", 5.528, 342.620], ["M7", 5.528, 377.760], ["M7", 5.528, 412.901], ["M7", 5.528, 448.041], ["M7", 5.528, 483.182], ["M7", 5.528, 518.322], ["M7", 5.528, 553.463], ["M7", 5.528, 588.603], ["M7", 5.528, 623.744], ["M7", 5.528, 658.884], ["M7", 5.528, 694.025],
    ["M7", 15.304, 26.355], ["M7", 15.304, 61.496], ["M7", 15.304, 96.636], ["M7", 15.304, 131.777], ["M7", 15.304, 166.917], ["M7", 15.304, 202.058], ["M7", 15.304, 237.198], ["M7", 15.304, 272.339], ["M7", 15.304, 307.479], ["M7", 15.304, 342.620], ["M7", 15.304, 377.760], ["M7", 15.304, 412.901], ["M7", 15.304, 448.041], ["M7", 15.304, 483.182], ["M7", 15.304, 518.322], ["M7", 15.304, 553.463], ["M7", 15.304, 588.603], ["M7", 15.304, 623.744], ["M7", 15.304, 658.884], ["M7", 15.304, 694.025],
    ["M7", 25.304, 26.355], ["M7", 25.304, 61.496], ["M7", 25.304, 96.636], ["M7", 25.304, 131.777], ["M7", 25.304, 166.917], ["M7", 25.304, 202.058], ["M7", 25.304, 237.198], ["M7", 25.304, 272.339], ["M7", 25.304, 307.479], ["M7", 25.304, 342.620], ["M7", 25.304, 377.760], ["M7", 25.304, 412.901], ["M7", 25.304, 448.041], ["M7", 25.304, 483.182], ["M7", 25.304, 518.322], ["M7", 25.304, 553.463], ["M7", 25.304, 588.603], ["M7", 25.304, 623.744], ["M7", 25.304, 658.884], ["M7", 25.304, 694.025],
    ["M7", 35.080, 26.355], ["M7", 35.080, 61.496], ["M7", 35.080, 96.636], ["M7", 35.080, 131.777], ["M7", 35.080, 166.917], ["M7", 35.080, 202.058], ["M7", 35.080, 237.198], ["M7", 35.080, 272.339], ["M7", 35.080, 307.479], ["M7", 35.080, 342.620], ["M7", 35.080, 377.760], ["M7", 35.080, 412.901], ["M7", 35.080, 448.041], ["M7", 35.080, 483.182], ["M7", 35.080, 518.322], ["M7", 35.080, 553.463], ["M7", 35.080, 588.603], ["M7", 35.080, 623.744], ["M7", 35.080, 658.884], ["M7", 35.080, 694.025],
    ["M7", 45.080, 26.355], ["M7", 45.080, 61.496], ["M7", 45.080, 96.636], ["M7", 45.080, 131.777], ["M7", 45.080, 166.917], ["M7", 45.080, 202.058], ["M7", 45.080, 237.198], ["M7", 45.080, 272.339], ["M7", 45.080, 307.479], ["M7", 45.080, 342.620], ["M7", 45.080, 377.760], ["M7", 45.080, 412.901], ["M7", 45.080, 448.041], ["M7", 45.080, 483.182], ["M7", 45.080, 518.322], ["M7", 45.080, 553.463], ["M7", 45.080, 588.603], ["M7", 45.080, 623.744], ["M7", 45.080, 658.884], ["M7", 45.080, 694.025],
    ["M7", 54.856, 26.355], ["M7", 54.856, 61.496], ["M7", 54.856, 96.636], ["M7", 54.856, 131.777], ["M7", 54.856, 166.917], ["M7", 54.856, 202.058], ["M7", 54.856, 237.198], ["M7", 54.856, 272.339], ["M7", 54.856, 307.479], ["M7", 54.856, 342.620], ["M7", 54.856, 377.760], ["M7", 54.856, 412.901], ["M7", 54.856, 448.041], ["M7", 54.856, 483.182], ["M7", 54.856, 518.322], ["M7", 54.856, 553.463], ["M7", 54.856, 588.603], ["M7", 54.856, 623.744], ["M7", 54.856, 658.884], ["M7", 54.856, 694.025],
    ["M7", 64.856, 26.355], ["M7", 64.856, 61.496], ["M7", 64.856, 96.636], ["M7", 64.856, 131.777], ["M7", 64.856, 166.917], ["M7", 64.856, 202.058], ["M7", 64.856, 237.198], ["M7", 64.856, 272.339], ["M7", 64.856, 307.479], ["M7", 64.856, 342.620], ["M7", 64.856, 377.760], ["M7", 64.856, 412.901], ["M7", 64.856, 448.041], ["M7", 64.856, 483.182], ["M7", 64.856, 518.322], ["M7", 64.856, 553.463], ["M7", 64.856, 588.603], ["M7", 64.856, 623.744], ["M7", 64.856, 658.884], ["M7", 64.856, 694.025],
    ["M7", 74.632, 26.355], ["M7", 74.632, 61.496], ["M7", 74.632, 96.636], ["M7", 74.632, 131.777], ["M7", 74.632, 166.917], ["M7", 74.632, 202.058], ["M7", 74.632, 237.198], ["M7", 74.632, 272.339], ["M7", 74.632, 307.479], ["M7", 74.632, 342.620], ["M7", 74.632, 377.760], ["M7", 74.632, 412.901], ["M7", 74.632, 448.041], ["M7", 74.632, 483.182], ["M7", 74.632, 518.322], ["M7", 74.632, 553.463], ["M7", 74.632, 588.603], ["M7", 74.632, 623.744], ["M7", 74.632, 658.884], ["M7", 74.632, 694.025],
    ["M7", 84.632, 26.355], ["M7", 84.632, 61.496], ["M7", 84.632, 96.636], ["M7", 84.632, 131.777], ["M7", 84.632, 166.917], ["M7", 84.632, 202.058], ["M7", 84.632, 237.198], ["M7", 84.632, 272.339], ["M7", 84.632, 307.479], ["M7", 84.632, 342.620], ["M7", 84.632, 377.760], ["M7", 84.632, 412.901], ["M7", 84.632, 448.041], ["M7", 84.632, 483.182], ["M7", 84.632, 518.322], ["M7", 84.632, 553.463], ["M7", 84.632, 588.603], ["M7", 84.632, 623.744], ["M7", 84.632, 658.884], ["M7", 84.632, 694.025],
    ["M7", 94.408, 26.355], ["M7", 94.408, 61.496], ["M7", 94.408, 96.636], ["M7", 94.408, 131.777], ["M7", 94.408, 166.917], ["M7", 94.408, 202.058], ["M7", 94.408, 237.198], ["M7", 94.408, 272.339], ["M7", 94.408, 307.479], ["M7", 94.408, 342.620], ["M7", 94.408, 377.760], ["M7", 94.408, 412.901], ["M7", 94.408, 448.041], ["M7", 94.408, 483.182], ["M7", 94.408, 518.322], ["M7", 94.408, 553.463], ["M7", 94.408, 588.603], ["M7", 94.408, 623.744], ["M7", 94.408, 658.884], ["M7", 94.408, 694.025],
    ["M7", 104.408, 26.355], ["M7", 104.408, 61.496], ["M7", 104.408, 96.636], ["M7", 104.408, 131.777], ["M7", 104.408, 166.917], ["M7", 104.408, 202.058], ["M7", 104.408, 237.198], ["M7", 104.408, 272.339], ["M7", 104.408, 307.479], ["M7", 104.408, 342.620], ["M7", 104.408, 377.760], ["M7", 104.408, 412.901], ["M7", 104.408, 448.041], ["M7", 104.408, 483.182], ["M7", 104.408, 518.322], ["M7", 104.408, 553.463], ["M7", 104.408, 588.603], ["M7", 104.408, 623.744], ["M7", 104.408, 658.884], ["M7", 104.408, 694.025],
    ["M7", 114.184, 26.355], ["M7", 114.184, 61.496], ["M7", 114.184, 96.636], ["M7", 114.184, 131.777], ["M7", 114.184, 166.917], ["M7", 114.184, 202.058], ["M7", 114.184, 237.198], ["M7", 114.184, 272.339], ["M7", 114.184, 307.479], ["M7", 114.184, 342.620], ["M7", 114.184, 377.760], ["M7", 114.184, 412.901], ["M7", 114.184, 448.041], ["M7", 114.184, 483.182], ["M7", 114.184, 518.322], ["M7", 114.184, 553.463], ["M7", 114.184, 588.603], ["M7", 114.184, 623.744], ["M7", 114.184, 658.884], ["M7", 114.184, 694.025],
    ["M7", 124.184, 26.355], ["M7", 124.184, 61.496], ["M7", 124.184, 96.636], ["M7", 124.184, 131.777], ["M7", 124.184, 166.917], ["M7", 124.184, 202.058], ["M7", 124.184, 237.198], ["M7", 124.184, 272.339], ["M7", 124.184, 307.479], ["M7", 124.184, 342.620], ["M7", 124.184, 377.760], ["M7", 124.184, 412.901], ["M7", 124.184, 448.041], ["M7", 124.184, 483.182], ["M7", 124.184, 518.322], ["M7", 124.184, 553.463], ["M7", 124.184, 588.603], ["M7", 124.184, 623.744], ["M7", 124.184, 658.884], ["M7", 124.184, 694.025],
    ["M7", 133.960, 26.355], ["M7", 133.960, 61.496], ["M7", 133.960, 96.636], ["M7", 133.960, 131.777], ["M7", 133.960, 166.917], ["M7", 133.960, 202.058], ["M7", 133.960, 237.198], ["M7", 133.960, 272.339], ["M7", 133.960, 307.479], ["M7", 133.960, 342.620], ["M7", 133.960, 377.760], ["M7", 133.960, 412.901], ["M7", 133.960, 448.041], ["M7", 133.960, 483.182], ["M7", 133.960, 518.322], ["M7", 133.960, 553.463], ["M7", 133.960, 588.603], ["M7", 133.960, 623.744], ["M7", 133.960, 658.884], ["M7", 133.960, 694.025],
    ["M7", 143.960, 26.355], ["M7", 143.960, 61.496], ["M7", 143.960, 96.636], ["M7", 143.960, 131.777], ["M7", 143.960, 166.917], ["M7", 143.960, 202.058], ["M7", 143.960, 237.198], ["M7", 143.960, 272.339], ["M7", 143.960, 307.479], ["M7", 143.960, 342.620], ["M7", 143.960, 377.760], ["M7", 143.960, 412.901], ["M7", 143.960, 448.041], ["M7", 143.960, 483.182], ["M7", 143.960, 518.322], ["M7", 143.960, 553.463], ["M7", 143.960, 588.603], ["M7", 143.960, 623.744], ["M7", 143.960, 658.884], ["M7", 143.960, 694.025],
    ["M7", 153.736, 26.355], ["M7", 153.736, 61.496], ["M7", 153.736, 96.636], ["M7", 153.736, 131.777], ["M7", 153.736, 166.917], ["M7", 153.736, 202.058], ["M7", 153.736, 237.198], ["M7", 153.736, 272.339], ["M7", 153.736, 307.479], ["M7", 153.736, 342.620], ["M7", 153.736, 377.760], ["M7", 153.736, 412.901], ["M7", 153.736, 448.041], ["M7", 153.736, 483.182], ["M7", 153.736, 518.322], ["M7", 153.736, 553.463], ["M7", 153.736, 588.603], ["M7", 153.736, 623.744], ["M7", 153.736, 658.884], ["M7", 153.736, 694.025],
    ["M7", 163.736, 26.355], ["M7", 163.736, 61.496], ["M7", 163.736, 96.636], ["M7", 163.736, 131.777], ["M7", 163.736, 166.917], ["M7", 163.736, 202.058], ["M7", 163.736, 237.198], ["M7", 163.736, 272.339], ["M7", 163.736, 307.479], ["M7", 163.736, 342.620], ["M7", 163.736, 377.760], ["M7", 163.736, 412.901], ["M7", 163.736, 448.041], ["M7", 163.736, 483.182], ["M7", 163.736, 518.322], ["M7", 163.736, 553.463], ["M7", 163.736, 588.603], ["M7", 163.736, 623.744], ["M7", 163.736, 658.884], ["M7", 163.736, 694.025],
    ["M7", 173.512, 26.355], ["M7", 173.512, 61.496], ["M7", 173.512, 96.636], ["M7", 173.512, 131.777], ["M7", 173.512, 166.917], ["M7", 173.512, 202.058], ["M7", 173.512, 237.198], ["M7", 173.512, 272.339], ["M7", 173.512, 307.479], ["M7", 173.512, 342.620], ["M7", 173.512, 377.760], ["M7", 173.512, 412.901], ["M7", 173.512, 448.041], ["M7", 173.512, 483.182], ["M7", 173.512, 518.322], ["M7", 173.512, 553.463], ["M7", 173.512, 588.603], ["M7", 173.512, 623.744], ["M7", 173.512, 658.884], ["M7", 173.512, 694.025],
    ["M7", 178.512, 26.355], ["M7", 178.512, 61.496], ["M7", 178.512, 96.636], ["M7", 178.512, 131.777], ["M7", 178.512, 166.917], ["M7", 178.512, 202.058], ["M7", 178.512, 237.198], ["M7", 178.512, 272.339], ["M7", 178.512, 307.479], ["M7", 178.512, 342.620], ["M7", 178.512, 377.760], ["M7", 178.512, 412.901], ["M7", 178.512, 448.041], ["M7", 178.512, 483.182], ["M7", 178.512, 518.322], ["M7", 178.512, 553.463], ["M7", 178.512, 588.603], ["M7", 178.512, 623.744], ["M7", 178.512, 658.884], ["M7", 178.512, 694.025],
    ["M7", 183.512, 26.355], ["M7", 183.512, 61.496], ["M7", 183.512, 96.636], ["M7", 183.512, 131.777], ["M7", 183.512, 166.917], ["M7", 183.512, 202.058], ["M7", 183.512, 237.198], ["M7", 183.512, 272.339], ["M7", 183.512, 307.479], ["M7", 183.512, 342.620], ["M7", 183.512, 377.760], ["M7", 183.512, 412.901], ["M7", 183.512, 448.041], ["M7", 183.512, 483.182], ["M7", 183.512, 518.322], ["M7", 183.512, 553.463], ["M7", 183.512, 588.603], ["M7", 183.512, 623.744], ["M7", 183.512, 658.884], ["M7", 183.512, 694.025],
    ["M7", 193.288, 26.355], ["M7", 193.288, 61.496], ["M7", 193.288, 96.636], ["M7", 193.288, 131.777], ["M7", 193.288, 166.917], ["M7", 193.288, 202.058], ["M7", 193.288, 237.198], ["M7", 193.288, 272.339], ["M7", 193.288, 307.479], ["M7", 193.288, 342.620], ["M7", 193.288, 377.760], ["M7", 193.288, 412.901], ["M7", 193.288, 448.041], ["M7", 193.288, 483.182], ["M7", 193.288, 518.322], ["M7", 193.288, 553.463], ["M7", 193.288, 588.603], ["M7", 193.288, 623.744], ["M7", 193.288, 658.884], ["M7", 193.288, 694.025],
    ["M7", 203.288, 26.355], ["M7", 203.288, 61.496], ["M7", 203.288, 96.636], ["M7", 203.288, 131.777], ["M7", 203.288, 166.917], ["M7", 203.288, 202.058], ["M7", 203.288, 237.198], ["M7", 203.288, 272.339], ["M7", 203.288, 307.479], ["M7", 203.288, 342.620], ["M7", 203.288, 377.760], ["M7", 203.288, 412.901], ["M7", 203.288, 448.041], ["M7", 203.288, 483.182], ["M7", 203.288, 518.322], ["M7", 203.288, 553.463], ["M7", 203.288, 588.603], ["M7", 203.288, 623.744], ["M7", 203.288, 658.884], ["M7", 203.288, 694.025],
    ["M7", 213.064, 26.355], ["M7", 213.064, 61.496], ["M7", 213.064, 96.636], ["M7", 213.064, 131.777], ["M7", 213.064, 166.917], ["M7", 213.064, 202.058], ["M7", 213.064, 237.198], ["M7", 213.064, 272.339], ["M7", 213.064, 307.479], ["M7", 213.064, 342.620], ["M7", 213.064, 377.760], ["M7", 213.064, 412.901], ["M7", 213.064, 448.041], ["M7", 213.064, 483.182], ["M7", 213.064, 518.322], ["M7", 213.064, 553.463], ["M7", 213.064, 588.603], ["M7", 213.064, 623.744], ["M7", 213.064, 658.884], ["M7", 213.064, 694.025],
    ["M7", 223.064, 26.355], ["M7", 223.064, 61.496], ["M7", 223.064, 96.636], ["M7", 223.064, 131.777], ["M7", 223.064, 166.917], ["M7", 223.064, 202.058], ["M7", 223.064, 237.198], ["M7", 223.064, 272.339], ["M7", 223.064, 307.479], ["M7", 223.064, 342.620], ["M7", 223.064, 377.760], ["M7", 223.064, 412.901], ["M7", 223.064, 448.041], ["M7", 223.064, 483.182], ["M7", 223.064, 518.322], ["M7", 223.064, 553.463], ["M7", 223.064, 588.603], ["M7", 223.064, 623.744], ["M7", 223.064, 658.884], ["M7", 223.064, 694.025],
    ["M7", 232.840, 26.355], ["M7", 232.840, 61.496], ["M7", 232.840, 96.636], ["M7", 232.840, 131.777], ["M7", 232.840, 166.917], ["M7", 232.840, 202.058], ["M7", 232.840, 237.198], ["M7", 232.840, 272.339], ["M7", 232.840, 307.479], ["M7", 232.840, 342.620], ["M7", 232.840, 377.760], ["M7", 232.840, 412.901], ["M7", 232.840, 448.041], ["M7", 232.840, 483.182], ["M7", 232.840, 518.322], ["M7", 232.840, 553.463], ["M7", 232.840, 588.603], ["M7", 232.840, 623.744], ["M7", 232.840, 658.884], ["M7", 232.840, 694.025],
    ["M7", 242.840, 26.355], ["M7", 242.840, 61.496], ["M7", 242.840, 96.636], ["M7", 242.840, 131.777], ["M7", 242.840, 166.917], ["M7", 242.840, 202.058], ["M7", 242.840, 237.198], ["M7", 242.840, 272.339], ["M7", 242.840, 307.479], ["M7", 242.840, 342.620], ["M7", 242.840, 377.760], ["M7", 242.840, 412.901], ["M7", 242.840, 448.041], ["M7", 242.840, 483.182], ["M7", 242.840, 518.322], ["M7", 242.840, 553.463], ["M7", 242.840, 588.603], ["M7", 242.840, 623.744], ["M7", 242.840, 658.884], ["M7", 242.840, 694.025],
    ["M7", 252.616, 26.355], ["M7", 252.616, 61.496], ["M7", 252.616, 96.636], ["M7", 252.616, 131.777], ["M7", 252.616, 166.917], ["M7", 252.616, 202.058], ["M7", 252.616, 237.198], ["M7", 252.616, 272.339], ["M7", 252.616, 307.479], ["M7", 252.616, 342.620], ["M7", 252.616, 377.760], ["M7", 252.616, 412.901], ["M7", 252.616, 448.041], ["M7", 252.616, 483.182], ["M7", 252.616, 518.322], ["M7", 252.616, 553.463], ["M7", 252.616, 588.603], ["M7", 252.616, 623.744], ["M7", 252.616, 658.884], ["M7", 252.616, 694.025],
    ["M7", 262.616, 26.355], ["M7", 262.616, 61.496], ["M7", 262.616, 96.636], ["M7", 262.616, 131.777], ["M7", 262.616, 166.917], ["M7", 262.616, 202.058], ["M7", 262.616, 237.198], ["M7", 262.616, 272.339], ["M7", 262.616, 307.479], ["M7", 262.616, 342.620], ["M7", 262.616, 377.760], ["M7", 262.616, 412.901], ["M7", 262.616, 448.041], ["M7", 262.616, 483.182], ["M7", 262.616, 518.322], ["M7", 262.616, 553.463], ["M7", 262.616, 588.603], ["M7", 262.616, 623.744], ["M7", 262.616, 658.884], ["M7", 262.616, 694.025],
    ["M7", 272.392, 26.355], ["M7", 272.392, 61.496], ["M7", 272.392, 96.636], ["M7", 272.392, 131.777], ["M7", 272.392, 166.917], ["M7", 272.392, 202.058], ["M7", 272.392, 237.198], ["M7", 272.392, 272.339], ["M7", 272.392, 307.479], ["M7", 272.392, 342.620], ["M7", 272.392, 377.760], ["M7", 272.392, 412.901], ["M7", 272.392, 448.041], ["M7", 272.392, 483.182], ["M7", 272.392, 518.322], ["M7", 272.392, 553.463], ["M7", 272.392, 588.603], ["M7", 272.392, 623.744], ["M7", 272.392, 658.884], ["M7", 272.392, 694.025],
    ["M7", 282.392, 26.355], ["M7", 282.392, 61.496], ["M7", 282.392, 96.636], ["M7", 282.392, 131.777], ["M7", 282.392, 166.917], ["M7", 282.392, 202.058], ["M7", 282.392, 237.198], ["M7", 282.392, 272.339], ["M7", 282.392, 307.479], ["M7", 282.392, 342.620], ["M7", 282.392, 377.760], ["M7", 282.392, 412.901], ["M7", 282.392, 448.041], ["M7", 282.392, 483.182], ["M7", 282.392, 518.322], ["M7", 282.392, 553.463], ["M7", 282.392, 588.603], ["M7", 282.392, 623.744], ["M7", 282.392, 658.884], ["M7", 282.392, 694.025],
    ["M7", 292.168, 26.355], ["M7", 292.168, 61.496], ["M7", 292.168, 96.636], ["M7", 292.168, 131.777], ["M7", 292.168, 166.917], ["M7", 292.168, 202.058], ["M7", 292.168, 237.198], ["M7", 292.168, 272.339], ["M7", 292.168, 307.479], ["M7", 292.168, 342.620], ["M7", 292.168, 377.760], ["M7", 292.168, 412.901], ["M7", 292.168, 448.041], ["M7", 292.168, 483.182], ["M7", 292.168, 518.322], ["M7", 292.168, 553.463], ["M7", 292.168, 588.603], ["M7", 292.168, 623.744], ["M7", 292.168, 658.884], ["M7", 292.168, 694.025],
    ["M7", 302.168, 26.355], ["M7", 302.168, 61.496], ["M7", 302.168, 96.636], ["M7", 302.168, 131.777], ["M7", 302.168, 166.917], ["M7", 302.168, 202.058], ["M7", 302.168, 237.198], ["M7", 302.168, 272.339], ["M7", 302.168, 307.479], ["M7", 302.168, 342.620], ["M7", 302.168, 377.760], ["M7", 302.168, 412.901], ["M7", 302.168, 448.041], ["M7", 302.168, 483.182], ["M7", 302.168, 518.322], ["M7", 302.168, 553.463], ["M7", 302.168, 588.603], ["M7", 302.168, 623.744], ["M7", 302.168, 658.884], ["M7", 302.168, 694.025],
    ["M7", 311.944, 26.355], ["M7", 311.944, 61.496], ["M7", 311.944, 96.636], ["M7", 311.944, 131.777], ["M7", 311.944, 166.917], ["M7", 311.944, 202.058], ["M7", 311.944, 237.198], ["M7", 311.944, 272.339], ["M7", 311.944, 307.479], ["M7", 311.944, 342.620], ["M7", 311.944, 377.760], ["M7", 311.944, 412.901], ["M7", 311.944, 448.041], ["M7", 311.944, 483.182], ["M7", 311.944, 518.322], ["M7", 311.944, 553.463], ["M7", 311.944, 588.603], ["M7", 311.944, 623.744], ["M7", 311.944, 658.884], ["M7", 311.944, 694.025],
    ["M7", 321.944, 26.355], ["M7", 321.944, 61.496], ["M7", 321.944, 96.636], ["M7", 321.944, 131.777], ["M7", 321.944, 166.917], ["M7", 321.944, 202.058], ["M7", 321.944, 237.198], ["M7", 321.944, 272.339], ["M7", 321.944, 307.479], ["M7", 321.944, 342.620], ["M7", 321.944, 377.760], ["M7", 321.944, 412.901], ["M7", 321.944, 448.041], ["M7", 321.944, 483.182], ["M7", 321.944, 518.322], ["M7", 321.944, 553.463], ["M7", 321.944, 588.603], ["M7", 321.944, 623.744], ["M7", 321.944, 658.884], ["M7", 321.944, 694.025],
    ["M7", 331.720, 26.355], ["M7", 331.720, 61.496], ["M7", 331.720, 96.636], ["M7", 331.720, 131.777], ["M7", 331.720, 166.917], ["M7", 331.720, 202.058], ["M7", 331.720, 237.198], ["M7", 331.720, 272.339], ["M7", 331.720, 307.479], ["M7", 331.720, 342.620], ["M7", 331.720, 377.760], ["M7", 331.720, 412.901], ["M7", 331.720, 448.041], ["M7", 331.720, 483.182], ["M7", 331.720, 518.322], ["M7", 331.720, 553.463], ["M7", 331.720, 588.603], ["M7", 331.720, 623.744], ["M7", 331.720, 658.884], ["M7", 331.720, 694.025],
    ["M7", 341.720, 26.355], ["M7", 341.720, 61.496], ["M7", 341.720, 96.636], ["M7", 341.720, 131.777], ["M7", 341.720, 166.917], ["M7", 341.720, 202.058], ["M7", 341.720, 237.198], ["M7", 341.720, 272.339], ["M7", 341.720, 307.479], ["M7", 341.720, 342.620], ["M7", 341.720, 377.760], ["M7", 341.720, 412.901], ["M7", 341.720, 448.041], ["M7", 341.720, 483.182], ["M7", 341.720, 518.322], ["M7", 341.720, 553.463], ["M7", 341.720, 588.603], ["M7", 341.720, 623.744], ["M7", 341.720, 658.884], ["M7", 341.720, 694.025],
    ["M7", 351.496, 26.355], ["M7", 351.496, 61.496], ["M7", 351.496, 96.636], ["M7", 351.496, 131.777], ["M7", 351.496, 166.917], ["M7", 351.496, 202.058], ["M7", 351.496, 237.198], ["M7", 351.496, 272.339], ["M7", 351.496, 307.479], ["M7", 351.496, 342.620], ["M7", 351.496, 377.760], ["M7", 351.496, 412.901], ["M7", 351.496, 448.041], ["M7", 351.496, 483.182], ["M7", 351.496, 518.322], ["M7", 351.496, 553.463], ["M7", 351.496, 588.603], ["M7", 351.496, 623.744], ["M7", 351.496, 658.884], ["M7", 351.496, 694.025],
    ["M7", 355.024, 61.496], ["M7", 355.024, 96.636], ["M7", 355.024, 131.777], ["M7", 355.024, 166.917], ["M7", 355.024, 202.058], ["M7", 355.024, 237.198], ["M7", 355.024, 272.339], ["M7", 355.024, 307.479], ["M7", 355.024, 342.620], ["M7", 355.024, 377.760], ["M7", 355.024, 412.901], ["M7", 355.024, 448.041], ["M7", 355.024, 483.182], ["M7", 355.024, 518.322], ["M7", 355.024, 553.463],
]

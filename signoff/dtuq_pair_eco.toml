# dtuq_pair with the late change, made by an ECO on the frozen routed partition
include = "signoff/dtuq_pair.limits.toml"
design = "build/eco/tree/designs/dtuq_pair.json"

# Build folders; a run on private copies names them with -D NAME=FOLDER.
[vars]
eco_build = "build/eco/dtuq_pair"
eco_synth = "build/eco/synth"
frozen_build = "build/dtuq_pair"

# The synthesized netlist is the patched RTL's, which the ECO copies from.
[files]
synth = "$eco_synth/1_2_yosys.v"
def = "$eco_build/6_final.def"
gds = "$eco_build/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/dtuq_pair/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/dtuq_pair/shift.sdc"]

# Port budgets: the top takes 55% of each cycle for its register and wire.
[[timing.port]]
name = "*"
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "the flow swaps every flop for a scan flop after the floorplan and stitches the chains after the first placement, and the ECO stitches its new flops into those chains; the RTL ties the scan outputs low"

[[allow]]
what = "unread_input"
names = ["tone_data[12]", "tone_data[13]", "tone_data[14]", "tone_data[15]",
         "tone_data[28]", "tone_data[29]", "tone_data[30]", "tone_data[31]"]
reason = "each tone is 12 bits in a 16-bit half of the beat, and the interface leaves bits 15:12 and 31:28 unused"

[power]
# Each SRAM is taken as accessed every cycle at 3 mW, as the specification's drop limit assumes.
macro_mw.fakeram_256x128 = 3.0

# The frozen routed partition is the start. Its pins, outline and cells stay,
# so all eight instances at the top take the change.
[frozen]
start = "$frozen_build/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_moved"
max = 0

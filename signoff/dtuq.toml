# dtuq: the subsystem top level with its eight partitions
include = "signoff/dtuq.limits.toml"
design = "designs/dtuq.json"
# The DRC deck on the top takes most of a whole run, over the default time-outs.
patience = 4

# The partition views; a run on a private copy of the partition names its
# folder with -D pair_views=FOLDER.
[vars]
pair_views = "build/dtuq_pair/abstract"

[files]
synth = "build/dtuq/1_2_yosys.v"
def = "build/dtuq/6_final.def"
gds = "build/dtuq/6_final.gds"

# The partition is hardened once and placed eight times. Its views come from
# its own routed layout, one Liberty per corner.
[[macro]]
name = "dtuq_pair"
lef = "$pair_views/dtuq_pair.lef"
gds = "build/dtuq_pair/6_final.gds"
lib = { slow = "$pair_views/dtuq_pair_slow.lib", typical = "$pair_views/dtuq_pair_typical.lib", fast = "$pair_views/dtuq_pair_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# Ports that the locked budgets leave out: the scan ports, the clock, reset
# and test pins, and every port in shift mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["flow/dtuq/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/dtuq/shift.sdc"]

# APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request_toggle", "u_apb_core.done_toggle"]
reason = "request and acknowledge toggles between pclk and clk, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.access_write", "u_apb_slave.access_address", "u_apb_slave.access_wdata",
        "u_apb_core.done_rdata", "u_apb_core.done_error"]
reason = "held stable from before the toggle until the acknowledge, and sampled only after the synchronized toggle"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each into two-flop synchronizers of the domains that they reset"

# static inputs
[[crossing]]
scheme = "static"
from = ["scan_en", "test_mode"]
reason = "held at one value in each mode, by case analysis in its SDC"

# scan inputs in functional use
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_pair*.scan_in"]
modes = ["func"]
reason = "the partitions' scan inputs are read only while scan_en shifts the chains; in functional use no tester drives them"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are whole words, so the interface ignores apb_paddr[1:0]; an access starts on apb_psel and its one-cycle apb_pready ends it, so apb_penable is not needed"

# The top's chains pass between the APB flops and the core flops through a
# lockup latch, which the flow adds when it stitches them.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the APB clock and the core clock"

# Scan ports are in the RTL but unconnected until the flow stitches the chains.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# The supply comes from the flip-chip bumps, 50 um apart on each rail, with
# VDD from (12.5, 12.5) um and VSS from (37.5, 37.5) um. Each bump feeds the
# two M9 straps of its rail under its 16 um pad, 3 um either side of its centre.
# The SRAMs lie inside the partitions, whose power comes from their own runs
# at 3 mW an SRAM.
[power]
sources.VDD = [
  ["M9", 9.5, 12.5], ["M9", 15.5, 12.5], ["M9", 9.5, 62.5], ["M9", 15.5, 62.5], ["M9", 9.5, 112.5], ["M9", 15.5, 112.5],
  ["M9", 9.5, 162.5], ["M9", 15.5, 162.5], ["M9", 9.5, 212.5], ["M9", 15.5, 212.5], ["M9", 9.5, 262.5], ["M9", 15.5, 262.5],
  ["M9", 9.5, 312.5], ["M9", 15.5, 312.5], ["M9", 9.5, 362.5], ["M9", 15.5, 362.5], ["M9", 9.5, 412.5], ["M9", 15.5, 412.5],
  ["M9", 59.5, 12.5], ["M9", 65.5, 12.5], ["M9", 59.5, 62.5], ["M9", 65.5, 62.5], ["M9", 59.5, 112.5], ["M9", 65.5, 112.5],
  ["M9", 59.5, 162.5], ["M9", 65.5, 162.5], ["M9", 59.5, 212.5], ["M9", 65.5, 212.5], ["M9", 59.5, 262.5], ["M9", 65.5, 262.5],
  ["M9", 59.5, 312.5], ["M9", 65.5, 312.5], ["M9", 59.5, 362.5], ["M9", 65.5, 362.5], ["M9", 59.5, 412.5], ["M9", 65.5, 412.5],
  ["M9", 109.5, 12.5], ["M9", 115.5, 12.5], ["M9", 109.5, 62.5], ["M9", 115.5, 62.5], ["M9", 109.5, 112.5], ["M9", 115.5, 112.5],
  ["M9", 109.5, 162.5], ["M9", 115.5, 162.5], ["M9", 109.5, 212.5], ["M9", 115.5, 212.5], ["M9", 109.5, 262.5], ["M9", 115.5, 262.5],
  ["M9", 109.5, 312.5], ["M9", 115.5, 312.5], ["M9", 109.5, 362.5], ["M9", 115.5, 362.5], ["M9", 109.5, 412.5], ["M9", 115.5, 412.5],
  ["M9", 159.5, 12.5], ["M9", 165.5, 12.5], ["M9", 159.5, 62.5], ["M9", 165.5, 62.5], ["M9", 159.5, 112.5], ["M9", 165.5, 112.5],
  ["M9", 159.5, 162.5], ["M9", 165.5, 162.5], ["M9", 159.5, 212.5], ["M9", 165.5, 212.5], ["M9", 159.5, 262.5], ["M9", 165.5, 262.5],
  ["M9", 159.5, 312.5], ["M9", 165.5, 312.5], ["M9", 159.5, 362.5], ["M9", 165.5, 362.5], ["M9", 159.5, 412.5], ["M9", 165.5, 412.5],
  ["M9", 209.5, 12.5], ["M9", 215.5, 12.5], ["M9", 209.5, 62.5], ["M9", 215.5, 62.5], ["M9", 209.5, 112.5], ["M9", 215.5, 112.5],
  ["M9", 209.5, 162.5], ["M9", 215.5, 162.5], ["M9", 209.5, 212.5], ["M9", 215.5, 212.5], ["M9", 209.5, 262.5], ["M9", 215.5, 262.5],
  ["M9", 209.5, 312.5], ["M9", 215.5, 312.5], ["M9", 209.5, 362.5], ["M9", 215.5, 362.5], ["M9", 209.5, 412.5], ["M9", 215.5, 412.5],
  ["M9", 259.5, 12.5], ["M9", 265.5, 12.5], ["M9", 259.5, 62.5], ["M9", 265.5, 62.5], ["M9", 259.5, 112.5], ["M9", 265.5, 112.5],
  ["M9", 259.5, 162.5], ["M9", 265.5, 162.5], ["M9", 259.5, 212.5], ["M9", 265.5, 212.5], ["M9", 259.5, 262.5], ["M9", 265.5, 262.5],
  ["M9", 259.5, 312.5], ["M9", 265.5, 312.5], ["M9", 259.5, 362.5], ["M9", 265.5, 362.5], ["M9", 259.5, 412.5], ["M9", 265.5, 412.5],
  ["M9", 309.5, 12.5], ["M9", 315.5, 12.5], ["M9", 309.5, 62.5], ["M9", 315.5, 62.5], ["M9", 309.5, 112.5], ["M9", 315.5, 112.5],
  ["M9", 309.5, 162.5], ["M9", 315.5, 162.5], ["M9", 309.5, 212.5], ["M9", 315.5, 212.5], ["M9", 309.5, 262.5], ["M9", 315.5, 262.5],
  ["M9", 309.5, 312.5], ["M9", 315.5, 312.5], ["M9", 309.5, 362.5], ["M9", 315.5, 362.5], ["M9", 309.5, 412.5], ["M9", 315.5, 412.5],
  ["M9", 359.5, 12.5], ["M9", 365.5, 12.5], ["M9", 359.5, 62.5], ["M9", 365.5, 62.5], ["M9", 359.5, 112.5], ["M9", 365.5, 112.5],
  ["M9", 359.5, 162.5], ["M9", 365.5, 162.5], ["M9", 359.5, 212.5], ["M9", 365.5, 212.5], ["M9", 359.5, 262.5], ["M9", 365.5, 262.5],
  ["M9", 359.5, 312.5], ["M9", 365.5, 312.5], ["M9", 359.5, 362.5], ["M9", 365.5, 362.5], ["M9", 359.5, 412.5], ["M9", 365.5, 412.5],
  ["M9", 409.5, 12.5], ["M9", 415.5, 12.5], ["M9", 409.5, 62.5], ["M9", 415.5, 62.5], ["M9", 409.5, 112.5], ["M9", 415.5, 112.5],
  ["M9", 409.5, 162.5], ["M9", 415.5, 162.5], ["M9", 409.5, 212.5], ["M9", 415.5, 212.5], ["M9", 409.5, 262.5], ["M9", 415.5, 262.5],
  ["M9", 409.5, 312.5], ["M9", 415.5, 312.5], ["M9", 409.5, 362.5], ["M9", 415.5, 362.5], ["M9", 409.5, 412.5], ["M9", 415.5, 412.5],
  ["M9", 459.5, 12.5], ["M9", 465.5, 12.5], ["M9", 459.5, 62.5], ["M9", 465.5, 62.5], ["M9", 459.5, 112.5], ["M9", 465.5, 112.5],
  ["M9", 459.5, 162.5], ["M9", 465.5, 162.5], ["M9", 459.5, 212.5], ["M9", 465.5, 212.5], ["M9", 459.5, 262.5], ["M9", 465.5, 262.5],
  ["M9", 459.5, 312.5], ["M9", 465.5, 312.5], ["M9", 459.5, 362.5], ["M9", 465.5, 362.5], ["M9", 459.5, 412.5], ["M9", 465.5, 412.5],
]
sources.VSS = [
  ["M9", 34.5, 37.5], ["M9", 40.5, 37.5], ["M9", 34.5, 87.5], ["M9", 40.5, 87.5], ["M9", 34.5, 137.5], ["M9", 40.5, 137.5],
  ["M9", 34.5, 187.5], ["M9", 40.5, 187.5], ["M9", 34.5, 237.5], ["M9", 40.5, 237.5], ["M9", 34.5, 287.5], ["M9", 40.5, 287.5],
  ["M9", 34.5, 337.5], ["M9", 40.5, 337.5], ["M9", 34.5, 387.5], ["M9", 40.5, 387.5], ["M9", 34.5, 437.5], ["M9", 40.5, 437.5],
  ["M9", 84.5, 37.5], ["M9", 90.5, 37.5], ["M9", 84.5, 87.5], ["M9", 90.5, 87.5], ["M9", 84.5, 137.5], ["M9", 90.5, 137.5],
  ["M9", 84.5, 187.5], ["M9", 90.5, 187.5], ["M9", 84.5, 237.5], ["M9", 90.5, 237.5], ["M9", 84.5, 287.5], ["M9", 90.5, 287.5],
  ["M9", 84.5, 337.5], ["M9", 90.5, 337.5], ["M9", 84.5, 387.5], ["M9", 90.5, 387.5], ["M9", 84.5, 437.5], ["M9", 90.5, 437.5],
  ["M9", 134.5, 37.5], ["M9", 140.5, 37.5], ["M9", 134.5, 87.5], ["M9", 140.5, 87.5], ["M9", 134.5, 137.5], ["M9", 140.5, 137.5],
  ["M9", 134.5, 187.5], ["M9", 140.5, 187.5], ["M9", 134.5, 237.5], ["M9", 140.5, 237.5], ["M9", 134.5, 287.5], ["M9", 140.5, 287.5],
  ["M9", 134.5, 337.5], ["M9", 140.5, 337.5], ["M9", 134.5, 387.5], ["M9", 140.5, 387.5], ["M9", 134.5, 437.5], ["M9", 140.5, 437.5],
  ["M9", 184.5, 37.5], ["M9", 190.5, 37.5], ["M9", 184.5, 87.5], ["M9", 190.5, 87.5], ["M9", 184.5, 137.5], ["M9", 190.5, 137.5],
  ["M9", 184.5, 187.5], ["M9", 190.5, 187.5], ["M9", 184.5, 237.5], ["M9", 190.5, 237.5], ["M9", 184.5, 287.5], ["M9", 190.5, 287.5],
  ["M9", 184.5, 337.5], ["M9", 190.5, 337.5], ["M9", 184.5, 387.5], ["M9", 190.5, 387.5], ["M9", 184.5, 437.5], ["M9", 190.5, 437.5],
  ["M9", 234.5, 37.5], ["M9", 240.5, 37.5], ["M9", 234.5, 87.5], ["M9", 240.5, 87.5], ["M9", 234.5, 137.5], ["M9", 240.5, 137.5],
  ["M9", 234.5, 187.5], ["M9", 240.5, 187.5], ["M9", 234.5, 237.5], ["M9", 240.5, 237.5], ["M9", 234.5, 287.5], ["M9", 240.5, 287.5],
  ["M9", 234.5, 337.5], ["M9", 240.5, 337.5], ["M9", 234.5, 387.5], ["M9", 240.5, 387.5], ["M9", 234.5, 437.5], ["M9", 240.5, 437.5],
  ["M9", 284.5, 37.5], ["M9", 290.5, 37.5], ["M9", 284.5, 87.5], ["M9", 290.5, 87.5], ["M9", 284.5, 137.5], ["M9", 290.5, 137.5],
  ["M9", 284.5, 187.5], ["M9", 290.5, 187.5], ["M9", 284.5, 237.5], ["M9", 290.5, 237.5], ["M9", 284.5, 287.5], ["M9", 290.5, 287.5],
  ["M9", 284.5, 337.5], ["M9", 290.5, 337.5], ["M9", 284.5, 387.5], ["M9", 290.5, 387.5], ["M9", 284.5, 437.5], ["M9", 290.5, 437.5],
  ["M9", 334.5, 37.5], ["M9", 340.5, 37.5], ["M9", 334.5, 87.5], ["M9", 340.5, 87.5], ["M9", 334.5, 137.5], ["M9", 340.5, 137.5],
  ["M9", 334.5, 187.5], ["M9", 340.5, 187.5], ["M9", 334.5, 237.5], ["M9", 340.5, 237.5], ["M9", 334.5, 287.5], ["M9", 340.5, 287.5],
  ["M9", 334.5, 337.5], ["M9", 340.5, 337.5], ["M9", 334.5, 387.5], ["M9", 340.5, 387.5], ["M9", 334.5, 437.5], ["M9", 340.5, 437.5],
  ["M9", 384.5, 37.5], ["M9", 390.5, 37.5], ["M9", 384.5, 87.5], ["M9", 390.5, 87.5], ["M9", 384.5, 137.5], ["M9", 390.5, 137.5],
  ["M9", 384.5, 187.5], ["M9", 390.5, 187.5], ["M9", 384.5, 237.5], ["M9", 390.5, 237.5], ["M9", 384.5, 287.5], ["M9", 390.5, 287.5],
  ["M9", 384.5, 337.5], ["M9", 390.5, 337.5], ["M9", 384.5, 387.5], ["M9", 390.5, 387.5], ["M9", 384.5, 437.5], ["M9", 390.5, 437.5],
  ["M9", 434.5, 37.5], ["M9", 440.5, 37.5], ["M9", 434.5, 87.5], ["M9", 440.5, 87.5], ["M9", 434.5, 137.5], ["M9", 440.5, 137.5],
  ["M9", 434.5, 187.5], ["M9", 440.5, 187.5], ["M9", 434.5, 237.5], ["M9", 440.5, 237.5], ["M9", 434.5, 287.5], ["M9", 440.5, 287.5],
  ["M9", 434.5, 337.5], ["M9", 440.5, 337.5], ["M9", 434.5, 387.5], ["M9", 440.5, 387.5], ["M9", 434.5, 437.5], ["M9", 440.5, 437.5],
]

# dtuq with the late change: the frozen top on the partition after its ECO
include = "signoff/dtuq.limits.toml"
design = "build/eco/tree/designs/dtuq.json"
# The DRC deck on the top takes most of a whole run, over the default time-outs.
patience = 4

# Build folders; a run on private copies names them with -D NAME=FOLDER.
[vars]
top_build = "build/dtuq"
eco_top = "build/eco/dtuq"
pair_build = "build/eco/dtuq_pair"
pair_views = "build/eco/dtuq_pair/abstract"

# The top's layout is the frozen one, copied, with its GDS merged again on
# the changed partition's GDS.
[files]
synth = "$top_build/1_2_yosys.v"
def = "$eco_top/6_final.def"
gds = "$eco_top/6_final.gds"

# The partition is hardened once and placed eight times. Its views come from
# its layout after the ECO, one Liberty per corner.
[[macro]]
name = "dtuq_pair"
lef = "$pair_views/dtuq_pair.lef"
gds = "$pair_build/6_final.gds"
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
# VDD from (12.5, 12.5) um and VSS from (37.5, 37.5) um. Each bump's 16 um pad
# lies over the M9 straps of its rail that pdngen built, centred 5.5 um west
# and 0.5 um east of it: it takes the plan's offsets as centres and leaves out
# the two straps between, whose spacing is too narrow. Each strap takes five
# feed points under the pad, 3 um apart.
# The SRAMs lie inside the partitions, whose power comes from their own runs
# at 3 mW an SRAM.
[power]
sources.VDD = [
  ["M9", 7.0, 6.5], ["M9", 7.0, 9.5], ["M9", 7.0, 12.5], ["M9", 7.0, 15.5], ["M9", 7.0, 18.5],
  ["M9", 13.0, 6.5], ["M9", 13.0, 9.5], ["M9", 13.0, 12.5], ["M9", 13.0, 15.5], ["M9", 13.0, 18.5],
  ["M9", 7.0, 56.5], ["M9", 7.0, 59.5], ["M9", 7.0, 62.5], ["M9", 7.0, 65.5], ["M9", 7.0, 68.5],
  ["M9", 13.0, 56.5], ["M9", 13.0, 59.5], ["M9", 13.0, 62.5], ["M9", 13.0, 65.5], ["M9", 13.0, 68.5],
  ["M9", 7.0, 106.5], ["M9", 7.0, 109.5], ["M9", 7.0, 112.5], ["M9", 7.0, 115.5], ["M9", 7.0, 118.5],
  ["M9", 13.0, 106.5], ["M9", 13.0, 109.5], ["M9", 13.0, 112.5], ["M9", 13.0, 115.5], ["M9", 13.0, 118.5],
  ["M9", 7.0, 156.5], ["M9", 7.0, 159.5], ["M9", 7.0, 162.5], ["M9", 7.0, 165.5], ["M9", 7.0, 168.5],
  ["M9", 13.0, 156.5], ["M9", 13.0, 159.5], ["M9", 13.0, 162.5], ["M9", 13.0, 165.5], ["M9", 13.0, 168.5],
  ["M9", 7.0, 206.5], ["M9", 7.0, 209.5], ["M9", 7.0, 212.5], ["M9", 7.0, 215.5], ["M9", 7.0, 218.5],
  ["M9", 13.0, 206.5], ["M9", 13.0, 209.5], ["M9", 13.0, 212.5], ["M9", 13.0, 215.5], ["M9", 13.0, 218.5],
  ["M9", 7.0, 256.5], ["M9", 7.0, 259.5], ["M9", 7.0, 262.5], ["M9", 7.0, 265.5], ["M9", 7.0, 268.5],
  ["M9", 13.0, 256.5], ["M9", 13.0, 259.5], ["M9", 13.0, 262.5], ["M9", 13.0, 265.5], ["M9", 13.0, 268.5],
  ["M9", 7.0, 306.5], ["M9", 7.0, 309.5], ["M9", 7.0, 312.5], ["M9", 7.0, 315.5], ["M9", 7.0, 318.5],
  ["M9", 13.0, 306.5], ["M9", 13.0, 309.5], ["M9", 13.0, 312.5], ["M9", 13.0, 315.5], ["M9", 13.0, 318.5],
  ["M9", 7.0, 356.5], ["M9", 7.0, 359.5], ["M9", 7.0, 362.5], ["M9", 7.0, 365.5], ["M9", 7.0, 368.5],
  ["M9", 13.0, 356.5], ["M9", 13.0, 359.5], ["M9", 13.0, 362.5], ["M9", 13.0, 365.5], ["M9", 13.0, 368.5],
  ["M9", 7.0, 406.5], ["M9", 7.0, 409.5], ["M9", 7.0, 412.5], ["M9", 7.0, 415.5], ["M9", 7.0, 418.5],
  ["M9", 13.0, 406.5], ["M9", 13.0, 409.5], ["M9", 13.0, 412.5], ["M9", 13.0, 415.5], ["M9", 13.0, 418.5],
  ["M9", 57.0, 6.5], ["M9", 57.0, 9.5], ["M9", 57.0, 12.5], ["M9", 57.0, 15.5], ["M9", 57.0, 18.5],
  ["M9", 63.0, 6.5], ["M9", 63.0, 9.5], ["M9", 63.0, 12.5], ["M9", 63.0, 15.5], ["M9", 63.0, 18.5],
  ["M9", 57.0, 56.5], ["M9", 57.0, 59.5], ["M9", 57.0, 62.5], ["M9", 57.0, 65.5], ["M9", 57.0, 68.5],
  ["M9", 63.0, 56.5], ["M9", 63.0, 59.5], ["M9", 63.0, 62.5], ["M9", 63.0, 65.5], ["M9", 63.0, 68.5],
  ["M9", 57.0, 106.5], ["M9", 57.0, 109.5], ["M9", 57.0, 112.5], ["M9", 57.0, 115.5], ["M9", 57.0, 118.5],
  ["M9", 63.0, 106.5], ["M9", 63.0, 109.5], ["M9", 63.0, 112.5], ["M9", 63.0, 115.5], ["M9", 63.0, 118.5],
  ["M9", 57.0, 156.5], ["M9", 57.0, 159.5], ["M9", 57.0, 162.5], ["M9", 57.0, 165.5], ["M9", 57.0, 168.5],
  ["M9", 63.0, 156.5], ["M9", 63.0, 159.5], ["M9", 63.0, 162.5], ["M9", 63.0, 165.5], ["M9", 63.0, 168.5],
  ["M9", 57.0, 206.5], ["M9", 57.0, 209.5], ["M9", 57.0, 212.5], ["M9", 57.0, 215.5], ["M9", 57.0, 218.5],
  ["M9", 63.0, 206.5], ["M9", 63.0, 209.5], ["M9", 63.0, 212.5], ["M9", 63.0, 215.5], ["M9", 63.0, 218.5],
  ["M9", 57.0, 256.5], ["M9", 57.0, 259.5], ["M9", 57.0, 262.5], ["M9", 57.0, 265.5], ["M9", 57.0, 268.5],
  ["M9", 63.0, 256.5], ["M9", 63.0, 259.5], ["M9", 63.0, 262.5], ["M9", 63.0, 265.5], ["M9", 63.0, 268.5],
  ["M9", 57.0, 306.5], ["M9", 57.0, 309.5], ["M9", 57.0, 312.5], ["M9", 57.0, 315.5], ["M9", 57.0, 318.5],
  ["M9", 63.0, 306.5], ["M9", 63.0, 309.5], ["M9", 63.0, 312.5], ["M9", 63.0, 315.5], ["M9", 63.0, 318.5],
  ["M9", 57.0, 356.5], ["M9", 57.0, 359.5], ["M9", 57.0, 362.5], ["M9", 57.0, 365.5], ["M9", 57.0, 368.5],
  ["M9", 63.0, 356.5], ["M9", 63.0, 359.5], ["M9", 63.0, 362.5], ["M9", 63.0, 365.5], ["M9", 63.0, 368.5],
  ["M9", 57.0, 406.5], ["M9", 57.0, 409.5], ["M9", 57.0, 412.5], ["M9", 57.0, 415.5], ["M9", 57.0, 418.5],
  ["M9", 63.0, 406.5], ["M9", 63.0, 409.5], ["M9", 63.0, 412.5], ["M9", 63.0, 415.5], ["M9", 63.0, 418.5],
  ["M9", 107.0, 6.5], ["M9", 107.0, 9.5], ["M9", 107.0, 12.5], ["M9", 107.0, 15.5], ["M9", 107.0, 18.5],
  ["M9", 113.0, 6.5], ["M9", 113.0, 9.5], ["M9", 113.0, 12.5], ["M9", 113.0, 15.5], ["M9", 113.0, 18.5],
  ["M9", 107.0, 56.5], ["M9", 107.0, 59.5], ["M9", 107.0, 62.5], ["M9", 107.0, 65.5], ["M9", 107.0, 68.5],
  ["M9", 113.0, 56.5], ["M9", 113.0, 59.5], ["M9", 113.0, 62.5], ["M9", 113.0, 65.5], ["M9", 113.0, 68.5],
  ["M9", 107.0, 106.5], ["M9", 107.0, 109.5], ["M9", 107.0, 112.5], ["M9", 107.0, 115.5], ["M9", 107.0, 118.5],
  ["M9", 113.0, 106.5], ["M9", 113.0, 109.5], ["M9", 113.0, 112.5], ["M9", 113.0, 115.5], ["M9", 113.0, 118.5],
  ["M9", 107.0, 156.5], ["M9", 107.0, 159.5], ["M9", 107.0, 162.5], ["M9", 107.0, 165.5], ["M9", 107.0, 168.5],
  ["M9", 113.0, 156.5], ["M9", 113.0, 159.5], ["M9", 113.0, 162.5], ["M9", 113.0, 165.5], ["M9", 113.0, 168.5],
  ["M9", 107.0, 206.5], ["M9", 107.0, 209.5], ["M9", 107.0, 212.5], ["M9", 107.0, 215.5], ["M9", 107.0, 218.5],
  ["M9", 113.0, 206.5], ["M9", 113.0, 209.5], ["M9", 113.0, 212.5], ["M9", 113.0, 215.5], ["M9", 113.0, 218.5],
  ["M9", 107.0, 256.5], ["M9", 107.0, 259.5], ["M9", 107.0, 262.5], ["M9", 107.0, 265.5], ["M9", 107.0, 268.5],
  ["M9", 113.0, 256.5], ["M9", 113.0, 259.5], ["M9", 113.0, 262.5], ["M9", 113.0, 265.5], ["M9", 113.0, 268.5],
  ["M9", 107.0, 306.5], ["M9", 107.0, 309.5], ["M9", 107.0, 312.5], ["M9", 107.0, 315.5], ["M9", 107.0, 318.5],
  ["M9", 113.0, 306.5], ["M9", 113.0, 309.5], ["M9", 113.0, 312.5], ["M9", 113.0, 315.5], ["M9", 113.0, 318.5],
  ["M9", 107.0, 356.5], ["M9", 107.0, 359.5], ["M9", 107.0, 362.5], ["M9", 107.0, 365.5], ["M9", 107.0, 368.5],
  ["M9", 113.0, 356.5], ["M9", 113.0, 359.5], ["M9", 113.0, 362.5], ["M9", 113.0, 365.5], ["M9", 113.0, 368.5],
  ["M9", 107.0, 406.5], ["M9", 107.0, 409.5], ["M9", 107.0, 412.5], ["M9", 107.0, 415.5], ["M9", 107.0, 418.5],
  ["M9", 113.0, 406.5], ["M9", 113.0, 409.5], ["M9", 113.0, 412.5], ["M9", 113.0, 415.5], ["M9", 113.0, 418.5],
  ["M9", 157.0, 6.5], ["M9", 157.0, 9.5], ["M9", 157.0, 12.5], ["M9", 157.0, 15.5], ["M9", 157.0, 18.5],
  ["M9", 163.0, 6.5], ["M9", 163.0, 9.5], ["M9", 163.0, 12.5], ["M9", 163.0, 15.5], ["M9", 163.0, 18.5],
  ["M9", 157.0, 56.5], ["M9", 157.0, 59.5], ["M9", 157.0, 62.5], ["M9", 157.0, 65.5], ["M9", 157.0, 68.5],
  ["M9", 163.0, 56.5], ["M9", 163.0, 59.5], ["M9", 163.0, 62.5], ["M9", 163.0, 65.5], ["M9", 163.0, 68.5],
  ["M9", 157.0, 106.5], ["M9", 157.0, 109.5], ["M9", 157.0, 112.5], ["M9", 157.0, 115.5], ["M9", 157.0, 118.5],
  ["M9", 163.0, 106.5], ["M9", 163.0, 109.5], ["M9", 163.0, 112.5], ["M9", 163.0, 115.5], ["M9", 163.0, 118.5],
  ["M9", 157.0, 156.5], ["M9", 157.0, 159.5], ["M9", 157.0, 162.5], ["M9", 157.0, 165.5], ["M9", 157.0, 168.5],
  ["M9", 163.0, 156.5], ["M9", 163.0, 159.5], ["M9", 163.0, 162.5], ["M9", 163.0, 165.5], ["M9", 163.0, 168.5],
  ["M9", 157.0, 206.5], ["M9", 157.0, 209.5], ["M9", 157.0, 212.5], ["M9", 157.0, 215.5], ["M9", 157.0, 218.5],
  ["M9", 163.0, 206.5], ["M9", 163.0, 209.5], ["M9", 163.0, 212.5], ["M9", 163.0, 215.5], ["M9", 163.0, 218.5],
  ["M9", 157.0, 256.5], ["M9", 157.0, 259.5], ["M9", 157.0, 262.5], ["M9", 157.0, 265.5], ["M9", 157.0, 268.5],
  ["M9", 163.0, 256.5], ["M9", 163.0, 259.5], ["M9", 163.0, 262.5], ["M9", 163.0, 265.5], ["M9", 163.0, 268.5],
  ["M9", 157.0, 306.5], ["M9", 157.0, 309.5], ["M9", 157.0, 312.5], ["M9", 157.0, 315.5], ["M9", 157.0, 318.5],
  ["M9", 163.0, 306.5], ["M9", 163.0, 309.5], ["M9", 163.0, 312.5], ["M9", 163.0, 315.5], ["M9", 163.0, 318.5],
  ["M9", 157.0, 356.5], ["M9", 157.0, 359.5], ["M9", 157.0, 362.5], ["M9", 157.0, 365.5], ["M9", 157.0, 368.5],
  ["M9", 163.0, 356.5], ["M9", 163.0, 359.5], ["M9", 163.0, 362.5], ["M9", 163.0, 365.5], ["M9", 163.0, 368.5],
  ["M9", 157.0, 406.5], ["M9", 157.0, 409.5], ["M9", 157.0, 412.5], ["M9", 157.0, 415.5], ["M9", 157.0, 418.5],
  ["M9", 163.0, 406.5], ["M9", 163.0, 409.5], ["M9", 163.0, 412.5], ["M9", 163.0, 415.5], ["M9", 163.0, 418.5],
  ["M9", 207.0, 6.5], ["M9", 207.0, 9.5], ["M9", 207.0, 12.5], ["M9", 207.0, 15.5], ["M9", 207.0, 18.5],
  ["M9", 213.0, 6.5], ["M9", 213.0, 9.5], ["M9", 213.0, 12.5], ["M9", 213.0, 15.5], ["M9", 213.0, 18.5],
  ["M9", 207.0, 56.5], ["M9", 207.0, 59.5], ["M9", 207.0, 62.5], ["M9", 207.0, 65.5], ["M9", 207.0, 68.5],
  ["M9", 213.0, 56.5], ["M9", 213.0, 59.5], ["M9", 213.0, 62.5], ["M9", 213.0, 65.5], ["M9", 213.0, 68.5],
  ["M9", 207.0, 106.5], ["M9", 207.0, 109.5], ["M9", 207.0, 112.5], ["M9", 207.0, 115.5], ["M9", 207.0, 118.5],
  ["M9", 213.0, 106.5], ["M9", 213.0, 109.5], ["M9", 213.0, 112.5], ["M9", 213.0, 115.5], ["M9", 213.0, 118.5],
  ["M9", 207.0, 156.5], ["M9", 207.0, 159.5], ["M9", 207.0, 162.5], ["M9", 207.0, 165.5], ["M9", 207.0, 168.5],
  ["M9", 213.0, 156.5], ["M9", 213.0, 159.5], ["M9", 213.0, 162.5], ["M9", 213.0, 165.5], ["M9", 213.0, 168.5],
  ["M9", 207.0, 206.5], ["M9", 207.0, 209.5], ["M9", 207.0, 212.5], ["M9", 207.0, 215.5], ["M9", 207.0, 218.5],
  ["M9", 213.0, 206.5], ["M9", 213.0, 209.5], ["M9", 213.0, 212.5], ["M9", 213.0, 215.5], ["M9", 213.0, 218.5],
  ["M9", 207.0, 256.5], ["M9", 207.0, 259.5], ["M9", 207.0, 262.5], ["M9", 207.0, 265.5], ["M9", 207.0, 268.5],
  ["M9", 213.0, 256.5], ["M9", 213.0, 259.5], ["M9", 213.0, 262.5], ["M9", 213.0, 265.5], ["M9", 213.0, 268.5],
  ["M9", 207.0, 306.5], ["M9", 207.0, 309.5], ["M9", 207.0, 312.5], ["M9", 207.0, 315.5], ["M9", 207.0, 318.5],
  ["M9", 213.0, 306.5], ["M9", 213.0, 309.5], ["M9", 213.0, 312.5], ["M9", 213.0, 315.5], ["M9", 213.0, 318.5],
  ["M9", 207.0, 356.5], ["M9", 207.0, 359.5], ["M9", 207.0, 362.5], ["M9", 207.0, 365.5], ["M9", 207.0, 368.5],
  ["M9", 213.0, 356.5], ["M9", 213.0, 359.5], ["M9", 213.0, 362.5], ["M9", 213.0, 365.5], ["M9", 213.0, 368.5],
  ["M9", 207.0, 406.5], ["M9", 207.0, 409.5], ["M9", 207.0, 412.5], ["M9", 207.0, 415.5], ["M9", 207.0, 418.5],
  ["M9", 213.0, 406.5], ["M9", 213.0, 409.5], ["M9", 213.0, 412.5], ["M9", 213.0, 415.5], ["M9", 213.0, 418.5],
  ["M9", 257.0, 6.5], ["M9", 257.0, 9.5], ["M9", 257.0, 12.5], ["M9", 257.0, 15.5], ["M9", 257.0, 18.5],
  ["M9", 263.0, 6.5], ["M9", 263.0, 9.5], ["M9", 263.0, 12.5], ["M9", 263.0, 15.5], ["M9", 263.0, 18.5],
  ["M9", 257.0, 56.5], ["M9", 257.0, 59.5], ["M9", 257.0, 62.5], ["M9", 257.0, 65.5], ["M9", 257.0, 68.5],
  ["M9", 263.0, 56.5], ["M9", 263.0, 59.5], ["M9", 263.0, 62.5], ["M9", 263.0, 65.5], ["M9", 263.0, 68.5],
  ["M9", 257.0, 106.5], ["M9", 257.0, 109.5], ["M9", 257.0, 112.5], ["M9", 257.0, 115.5], ["M9", 257.0, 118.5],
  ["M9", 263.0, 106.5], ["M9", 263.0, 109.5], ["M9", 263.0, 112.5], ["M9", 263.0, 115.5], ["M9", 263.0, 118.5],
  ["M9", 257.0, 156.5], ["M9", 257.0, 159.5], ["M9", 257.0, 162.5], ["M9", 257.0, 165.5], ["M9", 257.0, 168.5],
  ["M9", 263.0, 156.5], ["M9", 263.0, 159.5], ["M9", 263.0, 162.5], ["M9", 263.0, 165.5], ["M9", 263.0, 168.5],
  ["M9", 257.0, 206.5], ["M9", 257.0, 209.5], ["M9", 257.0, 212.5], ["M9", 257.0, 215.5], ["M9", 257.0, 218.5],
  ["M9", 263.0, 206.5], ["M9", 263.0, 209.5], ["M9", 263.0, 212.5], ["M9", 263.0, 215.5], ["M9", 263.0, 218.5],
  ["M9", 257.0, 256.5], ["M9", 257.0, 259.5], ["M9", 257.0, 262.5], ["M9", 257.0, 265.5], ["M9", 257.0, 268.5],
  ["M9", 263.0, 256.5], ["M9", 263.0, 259.5], ["M9", 263.0, 262.5], ["M9", 263.0, 265.5], ["M9", 263.0, 268.5],
  ["M9", 257.0, 306.5], ["M9", 257.0, 309.5], ["M9", 257.0, 312.5], ["M9", 257.0, 315.5], ["M9", 257.0, 318.5],
  ["M9", 263.0, 306.5], ["M9", 263.0, 309.5], ["M9", 263.0, 312.5], ["M9", 263.0, 315.5], ["M9", 263.0, 318.5],
  ["M9", 257.0, 356.5], ["M9", 257.0, 359.5], ["M9", 257.0, 362.5], ["M9", 257.0, 365.5], ["M9", 257.0, 368.5],
  ["M9", 263.0, 356.5], ["M9", 263.0, 359.5], ["M9", 263.0, 362.5], ["M9", 263.0, 365.5], ["M9", 263.0, 368.5],
  ["M9", 257.0, 406.5], ["M9", 257.0, 409.5], ["M9", 257.0, 412.5], ["M9", 257.0, 415.5], ["M9", 257.0, 418.5],
  ["M9", 263.0, 406.5], ["M9", 263.0, 409.5], ["M9", 263.0, 412.5], ["M9", 263.0, 415.5], ["M9", 263.0, 418.5],
  ["M9", 307.0, 6.5], ["M9", 307.0, 9.5], ["M9", 307.0, 12.5], ["M9", 307.0, 15.5], ["M9", 307.0, 18.5],
  ["M9", 313.0, 6.5], ["M9", 313.0, 9.5], ["M9", 313.0, 12.5], ["M9", 313.0, 15.5], ["M9", 313.0, 18.5],
  ["M9", 307.0, 56.5], ["M9", 307.0, 59.5], ["M9", 307.0, 62.5], ["M9", 307.0, 65.5], ["M9", 307.0, 68.5],
  ["M9", 313.0, 56.5], ["M9", 313.0, 59.5], ["M9", 313.0, 62.5], ["M9", 313.0, 65.5], ["M9", 313.0, 68.5],
  ["M9", 307.0, 106.5], ["M9", 307.0, 109.5], ["M9", 307.0, 112.5], ["M9", 307.0, 115.5], ["M9", 307.0, 118.5],
  ["M9", 313.0, 106.5], ["M9", 313.0, 109.5], ["M9", 313.0, 112.5], ["M9", 313.0, 115.5], ["M9", 313.0, 118.5],
  ["M9", 307.0, 156.5], ["M9", 307.0, 159.5], ["M9", 307.0, 162.5], ["M9", 307.0, 165.5], ["M9", 307.0, 168.5],
  ["M9", 313.0, 156.5], ["M9", 313.0, 159.5], ["M9", 313.0, 162.5], ["M9", 313.0, 165.5], ["M9", 313.0, 168.5],
  ["M9", 307.0, 206.5], ["M9", 307.0, 209.5], ["M9", 307.0, 212.5], ["M9", 307.0, 215.5], ["M9", 307.0, 218.5],
  ["M9", 313.0, 206.5], ["M9", 313.0, 209.5], ["M9", 313.0, 212.5], ["M9", 313.0, 215.5], ["M9", 313.0, 218.5],
  ["M9", 307.0, 256.5], ["M9", 307.0, 259.5], ["M9", 307.0, 262.5], ["M9", 307.0, 265.5], ["M9", 307.0, 268.5],
  ["M9", 313.0, 256.5], ["M9", 313.0, 259.5], ["M9", 313.0, 262.5], ["M9", 313.0, 265.5], ["M9", 313.0, 268.5],
  ["M9", 307.0, 306.5], ["M9", 307.0, 309.5], ["M9", 307.0, 312.5], ["M9", 307.0, 315.5], ["M9", 307.0, 318.5],
  ["M9", 313.0, 306.5], ["M9", 313.0, 309.5], ["M9", 313.0, 312.5], ["M9", 313.0, 315.5], ["M9", 313.0, 318.5],
  ["M9", 307.0, 356.5], ["M9", 307.0, 359.5], ["M9", 307.0, 362.5], ["M9", 307.0, 365.5], ["M9", 307.0, 368.5],
  ["M9", 313.0, 356.5], ["M9", 313.0, 359.5], ["M9", 313.0, 362.5], ["M9", 313.0, 365.5], ["M9", 313.0, 368.5],
  ["M9", 307.0, 406.5], ["M9", 307.0, 409.5], ["M9", 307.0, 412.5], ["M9", 307.0, 415.5], ["M9", 307.0, 418.5],
  ["M9", 313.0, 406.5], ["M9", 313.0, 409.5], ["M9", 313.0, 412.5], ["M9", 313.0, 415.5], ["M9", 313.0, 418.5],
  ["M9", 357.0, 6.5], ["M9", 357.0, 9.5], ["M9", 357.0, 12.5], ["M9", 357.0, 15.5], ["M9", 357.0, 18.5],
  ["M9", 363.0, 6.5], ["M9", 363.0, 9.5], ["M9", 363.0, 12.5], ["M9", 363.0, 15.5], ["M9", 363.0, 18.5],
  ["M9", 357.0, 56.5], ["M9", 357.0, 59.5], ["M9", 357.0, 62.5], ["M9", 357.0, 65.5], ["M9", 357.0, 68.5],
  ["M9", 363.0, 56.5], ["M9", 363.0, 59.5], ["M9", 363.0, 62.5], ["M9", 363.0, 65.5], ["M9", 363.0, 68.5],
  ["M9", 357.0, 106.5], ["M9", 357.0, 109.5], ["M9", 357.0, 112.5], ["M9", 357.0, 115.5], ["M9", 357.0, 118.5],
  ["M9", 363.0, 106.5], ["M9", 363.0, 109.5], ["M9", 363.0, 112.5], ["M9", 363.0, 115.5], ["M9", 363.0, 118.5],
  ["M9", 357.0, 156.5], ["M9", 357.0, 159.5], ["M9", 357.0, 162.5], ["M9", 357.0, 165.5], ["M9", 357.0, 168.5],
  ["M9", 363.0, 156.5], ["M9", 363.0, 159.5], ["M9", 363.0, 162.5], ["M9", 363.0, 165.5], ["M9", 363.0, 168.5],
  ["M9", 357.0, 206.5], ["M9", 357.0, 209.5], ["M9", 357.0, 212.5], ["M9", 357.0, 215.5], ["M9", 357.0, 218.5],
  ["M9", 363.0, 206.5], ["M9", 363.0, 209.5], ["M9", 363.0, 212.5], ["M9", 363.0, 215.5], ["M9", 363.0, 218.5],
  ["M9", 357.0, 256.5], ["M9", 357.0, 259.5], ["M9", 357.0, 262.5], ["M9", 357.0, 265.5], ["M9", 357.0, 268.5],
  ["M9", 363.0, 256.5], ["M9", 363.0, 259.5], ["M9", 363.0, 262.5], ["M9", 363.0, 265.5], ["M9", 363.0, 268.5],
  ["M9", 357.0, 306.5], ["M9", 357.0, 309.5], ["M9", 357.0, 312.5], ["M9", 357.0, 315.5], ["M9", 357.0, 318.5],
  ["M9", 363.0, 306.5], ["M9", 363.0, 309.5], ["M9", 363.0, 312.5], ["M9", 363.0, 315.5], ["M9", 363.0, 318.5],
  ["M9", 357.0, 356.5], ["M9", 357.0, 359.5], ["M9", 357.0, 362.5], ["M9", 357.0, 365.5], ["M9", 357.0, 368.5],
  ["M9", 363.0, 356.5], ["M9", 363.0, 359.5], ["M9", 363.0, 362.5], ["M9", 363.0, 365.5], ["M9", 363.0, 368.5],
  ["M9", 357.0, 406.5], ["M9", 357.0, 409.5], ["M9", 357.0, 412.5], ["M9", 357.0, 415.5], ["M9", 357.0, 418.5],
  ["M9", 363.0, 406.5], ["M9", 363.0, 409.5], ["M9", 363.0, 412.5], ["M9", 363.0, 415.5], ["M9", 363.0, 418.5],
  ["M9", 407.0, 6.5], ["M9", 407.0, 9.5], ["M9", 407.0, 12.5], ["M9", 407.0, 15.5], ["M9", 407.0, 18.5],
  ["M9", 413.0, 6.5], ["M9", 413.0, 9.5], ["M9", 413.0, 12.5], ["M9", 413.0, 15.5], ["M9", 413.0, 18.5],
  ["M9", 407.0, 56.5], ["M9", 407.0, 59.5], ["M9", 407.0, 62.5], ["M9", 407.0, 65.5], ["M9", 407.0, 68.5],
  ["M9", 413.0, 56.5], ["M9", 413.0, 59.5], ["M9", 413.0, 62.5], ["M9", 413.0, 65.5], ["M9", 413.0, 68.5],
  ["M9", 407.0, 106.5], ["M9", 407.0, 109.5], ["M9", 407.0, 112.5], ["M9", 407.0, 115.5], ["M9", 407.0, 118.5],
  ["M9", 413.0, 106.5], ["M9", 413.0, 109.5], ["M9", 413.0, 112.5], ["M9", 413.0, 115.5], ["M9", 413.0, 118.5],
  ["M9", 407.0, 156.5], ["M9", 407.0, 159.5], ["M9", 407.0, 162.5], ["M9", 407.0, 165.5], ["M9", 407.0, 168.5],
  ["M9", 413.0, 156.5], ["M9", 413.0, 159.5], ["M9", 413.0, 162.5], ["M9", 413.0, 165.5], ["M9", 413.0, 168.5],
  ["M9", 407.0, 206.5], ["M9", 407.0, 209.5], ["M9", 407.0, 212.5], ["M9", 407.0, 215.5], ["M9", 407.0, 218.5],
  ["M9", 413.0, 206.5], ["M9", 413.0, 209.5], ["M9", 413.0, 212.5], ["M9", 413.0, 215.5], ["M9", 413.0, 218.5],
  ["M9", 407.0, 256.5], ["M9", 407.0, 259.5], ["M9", 407.0, 262.5], ["M9", 407.0, 265.5], ["M9", 407.0, 268.5],
  ["M9", 413.0, 256.5], ["M9", 413.0, 259.5], ["M9", 413.0, 262.5], ["M9", 413.0, 265.5], ["M9", 413.0, 268.5],
  ["M9", 407.0, 306.5], ["M9", 407.0, 309.5], ["M9", 407.0, 312.5], ["M9", 407.0, 315.5], ["M9", 407.0, 318.5],
  ["M9", 413.0, 306.5], ["M9", 413.0, 309.5], ["M9", 413.0, 312.5], ["M9", 413.0, 315.5], ["M9", 413.0, 318.5],
  ["M9", 407.0, 356.5], ["M9", 407.0, 359.5], ["M9", 407.0, 362.5], ["M9", 407.0, 365.5], ["M9", 407.0, 368.5],
  ["M9", 413.0, 356.5], ["M9", 413.0, 359.5], ["M9", 413.0, 362.5], ["M9", 413.0, 365.5], ["M9", 413.0, 368.5],
  ["M9", 407.0, 406.5], ["M9", 407.0, 409.5], ["M9", 407.0, 412.5], ["M9", 407.0, 415.5], ["M9", 407.0, 418.5],
  ["M9", 413.0, 406.5], ["M9", 413.0, 409.5], ["M9", 413.0, 412.5], ["M9", 413.0, 415.5], ["M9", 413.0, 418.5],
  ["M9", 457.0, 6.5], ["M9", 457.0, 9.5], ["M9", 457.0, 12.5], ["M9", 457.0, 15.5], ["M9", 457.0, 18.5],
  ["M9", 463.0, 6.5], ["M9", 463.0, 9.5], ["M9", 463.0, 12.5], ["M9", 463.0, 15.5], ["M9", 463.0, 18.5],
  ["M9", 457.0, 56.5], ["M9", 457.0, 59.5], ["M9", 457.0, 62.5], ["M9", 457.0, 65.5], ["M9", 457.0, 68.5],
  ["M9", 463.0, 56.5], ["M9", 463.0, 59.5], ["M9", 463.0, 62.5], ["M9", 463.0, 65.5], ["M9", 463.0, 68.5],
  ["M9", 457.0, 106.5], ["M9", 457.0, 109.5], ["M9", 457.0, 112.5], ["M9", 457.0, 115.5], ["M9", 457.0, 118.5],
  ["M9", 463.0, 106.5], ["M9", 463.0, 109.5], ["M9", 463.0, 112.5], ["M9", 463.0, 115.5], ["M9", 463.0, 118.5],
  ["M9", 457.0, 156.5], ["M9", 457.0, 159.5], ["M9", 457.0, 162.5], ["M9", 457.0, 165.5], ["M9", 457.0, 168.5],
  ["M9", 463.0, 156.5], ["M9", 463.0, 159.5], ["M9", 463.0, 162.5], ["M9", 463.0, 165.5], ["M9", 463.0, 168.5],
  ["M9", 457.0, 206.5], ["M9", 457.0, 209.5], ["M9", 457.0, 212.5], ["M9", 457.0, 215.5], ["M9", 457.0, 218.5],
  ["M9", 463.0, 206.5], ["M9", 463.0, 209.5], ["M9", 463.0, 212.5], ["M9", 463.0, 215.5], ["M9", 463.0, 218.5],
  ["M9", 457.0, 256.5], ["M9", 457.0, 259.5], ["M9", 457.0, 262.5], ["M9", 457.0, 265.5], ["M9", 457.0, 268.5],
  ["M9", 463.0, 256.5], ["M9", 463.0, 259.5], ["M9", 463.0, 262.5], ["M9", 463.0, 265.5], ["M9", 463.0, 268.5],
  ["M9", 457.0, 306.5], ["M9", 457.0, 309.5], ["M9", 457.0, 312.5], ["M9", 457.0, 315.5], ["M9", 457.0, 318.5],
  ["M9", 463.0, 306.5], ["M9", 463.0, 309.5], ["M9", 463.0, 312.5], ["M9", 463.0, 315.5], ["M9", 463.0, 318.5],
  ["M9", 457.0, 356.5], ["M9", 457.0, 359.5], ["M9", 457.0, 362.5], ["M9", 457.0, 365.5], ["M9", 457.0, 368.5],
  ["M9", 463.0, 356.5], ["M9", 463.0, 359.5], ["M9", 463.0, 362.5], ["M9", 463.0, 365.5], ["M9", 463.0, 368.5],
  ["M9", 457.0, 406.5], ["M9", 457.0, 409.5], ["M9", 457.0, 412.5], ["M9", 457.0, 415.5], ["M9", 457.0, 418.5],
  ["M9", 463.0, 406.5], ["M9", 463.0, 409.5], ["M9", 463.0, 412.5], ["M9", 463.0, 415.5], ["M9", 463.0, 418.5]
]
sources.VSS = [
  ["M9", 32.0, 31.5], ["M9", 32.0, 34.5], ["M9", 32.0, 37.5], ["M9", 32.0, 40.5], ["M9", 32.0, 43.5],
  ["M9", 38.0, 31.5], ["M9", 38.0, 34.5], ["M9", 38.0, 37.5], ["M9", 38.0, 40.5], ["M9", 38.0, 43.5],
  ["M9", 32.0, 81.5], ["M9", 32.0, 84.5], ["M9", 32.0, 87.5], ["M9", 32.0, 90.5], ["M9", 32.0, 93.5],
  ["M9", 38.0, 81.5], ["M9", 38.0, 84.5], ["M9", 38.0, 87.5], ["M9", 38.0, 90.5], ["M9", 38.0, 93.5],
  ["M9", 32.0, 131.5], ["M9", 32.0, 134.5], ["M9", 32.0, 137.5], ["M9", 32.0, 140.5], ["M9", 32.0, 143.5],
  ["M9", 38.0, 131.5], ["M9", 38.0, 134.5], ["M9", 38.0, 137.5], ["M9", 38.0, 140.5], ["M9", 38.0, 143.5],
  ["M9", 32.0, 181.5], ["M9", 32.0, 184.5], ["M9", 32.0, 187.5], ["M9", 32.0, 190.5], ["M9", 32.0, 193.5],
  ["M9", 38.0, 181.5], ["M9", 38.0, 184.5], ["M9", 38.0, 187.5], ["M9", 38.0, 190.5], ["M9", 38.0, 193.5],
  ["M9", 32.0, 231.5], ["M9", 32.0, 234.5], ["M9", 32.0, 237.5], ["M9", 32.0, 240.5], ["M9", 32.0, 243.5],
  ["M9", 38.0, 231.5], ["M9", 38.0, 234.5], ["M9", 38.0, 237.5], ["M9", 38.0, 240.5], ["M9", 38.0, 243.5],
  ["M9", 32.0, 281.5], ["M9", 32.0, 284.5], ["M9", 32.0, 287.5], ["M9", 32.0, 290.5], ["M9", 32.0, 293.5],
  ["M9", 38.0, 281.5], ["M9", 38.0, 284.5], ["M9", 38.0, 287.5], ["M9", 38.0, 290.5], ["M9", 38.0, 293.5],
  ["M9", 32.0, 331.5], ["M9", 32.0, 334.5], ["M9", 32.0, 337.5], ["M9", 32.0, 340.5], ["M9", 32.0, 343.5],
  ["M9", 38.0, 331.5], ["M9", 38.0, 334.5], ["M9", 38.0, 337.5], ["M9", 38.0, 340.5], ["M9", 38.0, 343.5],
  ["M9", 32.0, 381.5], ["M9", 32.0, 384.5], ["M9", 32.0, 387.5], ["M9", 32.0, 390.5], ["M9", 32.0, 393.5],
  ["M9", 38.0, 381.5], ["M9", 38.0, 384.5], ["M9", 38.0, 387.5], ["M9", 38.0, 390.5], ["M9", 38.0, 393.5],
  ["M9", 32.0, 431.5], ["M9", 32.0, 434.5], ["M9", 32.0, 437.5], ["M9", 32.0, 440.5], ["M9", 32.0, 443.5],
  ["M9", 38.0, 431.5], ["M9", 38.0, 434.5], ["M9", 38.0, 437.5], ["M9", 38.0, 440.5], ["M9", 38.0, 443.5],
  ["M9", 82.0, 31.5], ["M9", 82.0, 34.5], ["M9", 82.0, 37.5], ["M9", 82.0, 40.5], ["M9", 82.0, 43.5],
  ["M9", 88.0, 31.5], ["M9", 88.0, 34.5], ["M9", 88.0, 37.5], ["M9", 88.0, 40.5], ["M9", 88.0, 43.5],
  ["M9", 82.0, 81.5], ["M9", 82.0, 84.5], ["M9", 82.0, 87.5], ["M9", 82.0, 90.5], ["M9", 82.0, 93.5],
  ["M9", 88.0, 81.5], ["M9", 88.0, 84.5], ["M9", 88.0, 87.5], ["M9", 88.0, 90.5], ["M9", 88.0, 93.5],
  ["M9", 82.0, 131.5], ["M9", 82.0, 134.5], ["M9", 82.0, 137.5], ["M9", 82.0, 140.5], ["M9", 82.0, 143.5],
  ["M9", 88.0, 131.5], ["M9", 88.0, 134.5], ["M9", 88.0, 137.5], ["M9", 88.0, 140.5], ["M9", 88.0, 143.5],
  ["M9", 82.0, 181.5], ["M9", 82.0, 184.5], ["M9", 82.0, 187.5], ["M9", 82.0, 190.5], ["M9", 82.0, 193.5],
  ["M9", 88.0, 181.5], ["M9", 88.0, 184.5], ["M9", 88.0, 187.5], ["M9", 88.0, 190.5], ["M9", 88.0, 193.5],
  ["M9", 82.0, 231.5], ["M9", 82.0, 234.5], ["M9", 82.0, 237.5], ["M9", 82.0, 240.5], ["M9", 82.0, 243.5],
  ["M9", 88.0, 231.5], ["M9", 88.0, 234.5], ["M9", 88.0, 237.5], ["M9", 88.0, 240.5], ["M9", 88.0, 243.5],
  ["M9", 82.0, 281.5], ["M9", 82.0, 284.5], ["M9", 82.0, 287.5], ["M9", 82.0, 290.5], ["M9", 82.0, 293.5],
  ["M9", 88.0, 281.5], ["M9", 88.0, 284.5], ["M9", 88.0, 287.5], ["M9", 88.0, 290.5], ["M9", 88.0, 293.5],
  ["M9", 82.0, 331.5], ["M9", 82.0, 334.5], ["M9", 82.0, 337.5], ["M9", 82.0, 340.5], ["M9", 82.0, 343.5],
  ["M9", 88.0, 331.5], ["M9", 88.0, 334.5], ["M9", 88.0, 337.5], ["M9", 88.0, 340.5], ["M9", 88.0, 343.5],
  ["M9", 82.0, 381.5], ["M9", 82.0, 384.5], ["M9", 82.0, 387.5], ["M9", 82.0, 390.5], ["M9", 82.0, 393.5],
  ["M9", 88.0, 381.5], ["M9", 88.0, 384.5], ["M9", 88.0, 387.5], ["M9", 88.0, 390.5], ["M9", 88.0, 393.5],
  ["M9", 82.0, 431.5], ["M9", 82.0, 434.5], ["M9", 82.0, 437.5], ["M9", 82.0, 440.5], ["M9", 82.0, 443.5],
  ["M9", 88.0, 431.5], ["M9", 88.0, 434.5], ["M9", 88.0, 437.5], ["M9", 88.0, 440.5], ["M9", 88.0, 443.5],
  ["M9", 132.0, 31.5], ["M9", 132.0, 34.5], ["M9", 132.0, 37.5], ["M9", 132.0, 40.5], ["M9", 132.0, 43.5],
  ["M9", 138.0, 31.5], ["M9", 138.0, 34.5], ["M9", 138.0, 37.5], ["M9", 138.0, 40.5], ["M9", 138.0, 43.5],
  ["M9", 132.0, 81.5], ["M9", 132.0, 84.5], ["M9", 132.0, 87.5], ["M9", 132.0, 90.5], ["M9", 132.0, 93.5],
  ["M9", 138.0, 81.5], ["M9", 138.0, 84.5], ["M9", 138.0, 87.5], ["M9", 138.0, 90.5], ["M9", 138.0, 93.5],
  ["M9", 132.0, 131.5], ["M9", 132.0, 134.5], ["M9", 132.0, 137.5], ["M9", 132.0, 140.5], ["M9", 132.0, 143.5],
  ["M9", 138.0, 131.5], ["M9", 138.0, 134.5], ["M9", 138.0, 137.5], ["M9", 138.0, 140.5], ["M9", 138.0, 143.5],
  ["M9", 132.0, 181.5], ["M9", 132.0, 184.5], ["M9", 132.0, 187.5], ["M9", 132.0, 190.5], ["M9", 132.0, 193.5],
  ["M9", 138.0, 181.5], ["M9", 138.0, 184.5], ["M9", 138.0, 187.5], ["M9", 138.0, 190.5], ["M9", 138.0, 193.5],
  ["M9", 132.0, 231.5], ["M9", 132.0, 234.5], ["M9", 132.0, 237.5], ["M9", 132.0, 240.5], ["M9", 132.0, 243.5],
  ["M9", 138.0, 231.5], ["M9", 138.0, 234.5], ["M9", 138.0, 237.5], ["M9", 138.0, 240.5], ["M9", 138.0, 243.5],
  ["M9", 132.0, 281.5], ["M9", 132.0, 284.5], ["M9", 132.0, 287.5], ["M9", 132.0, 290.5], ["M9", 132.0, 293.5],
  ["M9", 138.0, 281.5], ["M9", 138.0, 284.5], ["M9", 138.0, 287.5], ["M9", 138.0, 290.5], ["M9", 138.0, 293.5],
  ["M9", 132.0, 331.5], ["M9", 132.0, 334.5], ["M9", 132.0, 337.5], ["M9", 132.0, 340.5], ["M9", 132.0, 343.5],
  ["M9", 138.0, 331.5], ["M9", 138.0, 334.5], ["M9", 138.0, 337.5], ["M9", 138.0, 340.5], ["M9", 138.0, 343.5],
  ["M9", 132.0, 381.5], ["M9", 132.0, 384.5], ["M9", 132.0, 387.5], ["M9", 132.0, 390.5], ["M9", 132.0, 393.5],
  ["M9", 138.0, 381.5], ["M9", 138.0, 384.5], ["M9", 138.0, 387.5], ["M9", 138.0, 390.5], ["M9", 138.0, 393.5],
  ["M9", 132.0, 431.5], ["M9", 132.0, 434.5], ["M9", 132.0, 437.5], ["M9", 132.0, 440.5], ["M9", 132.0, 443.5],
  ["M9", 138.0, 431.5], ["M9", 138.0, 434.5], ["M9", 138.0, 437.5], ["M9", 138.0, 440.5], ["M9", 138.0, 443.5],
  ["M9", 182.0, 31.5], ["M9", 182.0, 34.5], ["M9", 182.0, 37.5], ["M9", 182.0, 40.5], ["M9", 182.0, 43.5],
  ["M9", 188.0, 31.5], ["M9", 188.0, 34.5], ["M9", 188.0, 37.5], ["M9", 188.0, 40.5], ["M9", 188.0, 43.5],
  ["M9", 182.0, 81.5], ["M9", 182.0, 84.5], ["M9", 182.0, 87.5], ["M9", 182.0, 90.5], ["M9", 182.0, 93.5],
  ["M9", 188.0, 81.5], ["M9", 188.0, 84.5], ["M9", 188.0, 87.5], ["M9", 188.0, 90.5], ["M9", 188.0, 93.5],
  ["M9", 182.0, 131.5], ["M9", 182.0, 134.5], ["M9", 182.0, 137.5], ["M9", 182.0, 140.5], ["M9", 182.0, 143.5],
  ["M9", 188.0, 131.5], ["M9", 188.0, 134.5], ["M9", 188.0, 137.5], ["M9", 188.0, 140.5], ["M9", 188.0, 143.5],
  ["M9", 182.0, 181.5], ["M9", 182.0, 184.5], ["M9", 182.0, 187.5], ["M9", 182.0, 190.5], ["M9", 182.0, 193.5],
  ["M9", 188.0, 181.5], ["M9", 188.0, 184.5], ["M9", 188.0, 187.5], ["M9", 188.0, 190.5], ["M9", 188.0, 193.5],
  ["M9", 182.0, 231.5], ["M9", 182.0, 234.5], ["M9", 182.0, 237.5], ["M9", 182.0, 240.5], ["M9", 182.0, 243.5],
  ["M9", 188.0, 231.5], ["M9", 188.0, 234.5], ["M9", 188.0, 237.5], ["M9", 188.0, 240.5], ["M9", 188.0, 243.5],
  ["M9", 182.0, 281.5], ["M9", 182.0, 284.5], ["M9", 182.0, 287.5], ["M9", 182.0, 290.5], ["M9", 182.0, 293.5],
  ["M9", 188.0, 281.5], ["M9", 188.0, 284.5], ["M9", 188.0, 287.5], ["M9", 188.0, 290.5], ["M9", 188.0, 293.5],
  ["M9", 182.0, 331.5], ["M9", 182.0, 334.5], ["M9", 182.0, 337.5], ["M9", 182.0, 340.5], ["M9", 182.0, 343.5],
  ["M9", 188.0, 331.5], ["M9", 188.0, 334.5], ["M9", 188.0, 337.5], ["M9", 188.0, 340.5], ["M9", 188.0, 343.5],
  ["M9", 182.0, 381.5], ["M9", 182.0, 384.5], ["M9", 182.0, 387.5], ["M9", 182.0, 390.5], ["M9", 182.0, 393.5],
  ["M9", 188.0, 381.5], ["M9", 188.0, 384.5], ["M9", 188.0, 387.5], ["M9", 188.0, 390.5], ["M9", 188.0, 393.5],
  ["M9", 182.0, 431.5], ["M9", 182.0, 434.5], ["M9", 182.0, 437.5], ["M9", 182.0, 440.5], ["M9", 182.0, 443.5],
  ["M9", 188.0, 431.5], ["M9", 188.0, 434.5], ["M9", 188.0, 437.5], ["M9", 188.0, 440.5], ["M9", 188.0, 443.5],
  ["M9", 232.0, 31.5], ["M9", 232.0, 34.5], ["M9", 232.0, 37.5], ["M9", 232.0, 40.5], ["M9", 232.0, 43.5],
  ["M9", 238.0, 31.5], ["M9", 238.0, 34.5], ["M9", 238.0, 37.5], ["M9", 238.0, 40.5], ["M9", 238.0, 43.5],
  ["M9", 232.0, 81.5], ["M9", 232.0, 84.5], ["M9", 232.0, 87.5], ["M9", 232.0, 90.5], ["M9", 232.0, 93.5],
  ["M9", 238.0, 81.5], ["M9", 238.0, 84.5], ["M9", 238.0, 87.5], ["M9", 238.0, 90.5], ["M9", 238.0, 93.5],
  ["M9", 232.0, 131.5], ["M9", 232.0, 134.5], ["M9", 232.0, 137.5], ["M9", 232.0, 140.5], ["M9", 232.0, 143.5],
  ["M9", 238.0, 131.5], ["M9", 238.0, 134.5], ["M9", 238.0, 137.5], ["M9", 238.0, 140.5], ["M9", 238.0, 143.5],
  ["M9", 232.0, 181.5], ["M9", 232.0, 184.5], ["M9", 232.0, 187.5], ["M9", 232.0, 190.5], ["M9", 232.0, 193.5],
  ["M9", 238.0, 181.5], ["M9", 238.0, 184.5], ["M9", 238.0, 187.5], ["M9", 238.0, 190.5], ["M9", 238.0, 193.5],
  ["M9", 232.0, 231.5], ["M9", 232.0, 234.5], ["M9", 232.0, 237.5], ["M9", 232.0, 240.5], ["M9", 232.0, 243.5],
  ["M9", 238.0, 231.5], ["M9", 238.0, 234.5], ["M9", 238.0, 237.5], ["M9", 238.0, 240.5], ["M9", 238.0, 243.5],
  ["M9", 232.0, 281.5], ["M9", 232.0, 284.5], ["M9", 232.0, 287.5], ["M9", 232.0, 290.5], ["M9", 232.0, 293.5],
  ["M9", 238.0, 281.5], ["M9", 238.0, 284.5], ["M9", 238.0, 287.5], ["M9", 238.0, 290.5], ["M9", 238.0, 293.5],
  ["M9", 232.0, 331.5], ["M9", 232.0, 334.5], ["M9", 232.0, 337.5], ["M9", 232.0, 340.5], ["M9", 232.0, 343.5],
  ["M9", 238.0, 331.5], ["M9", 238.0, 334.5], ["M9", 238.0, 337.5], ["M9", 238.0, 340.5], ["M9", 238.0, 343.5],
  ["M9", 232.0, 381.5], ["M9", 232.0, 384.5], ["M9", 232.0, 387.5], ["M9", 232.0, 390.5], ["M9", 232.0, 393.5],
  ["M9", 238.0, 381.5], ["M9", 238.0, 384.5], ["M9", 238.0, 387.5], ["M9", 238.0, 390.5], ["M9", 238.0, 393.5],
  ["M9", 232.0, 431.5], ["M9", 232.0, 434.5], ["M9", 232.0, 437.5], ["M9", 232.0, 440.5], ["M9", 232.0, 443.5],
  ["M9", 238.0, 431.5], ["M9", 238.0, 434.5], ["M9", 238.0, 437.5], ["M9", 238.0, 440.5], ["M9", 238.0, 443.5],
  ["M9", 282.0, 31.5], ["M9", 282.0, 34.5], ["M9", 282.0, 37.5], ["M9", 282.0, 40.5], ["M9", 282.0, 43.5],
  ["M9", 288.0, 31.5], ["M9", 288.0, 34.5], ["M9", 288.0, 37.5], ["M9", 288.0, 40.5], ["M9", 288.0, 43.5],
  ["M9", 282.0, 81.5], ["M9", 282.0, 84.5], ["M9", 282.0, 87.5], ["M9", 282.0, 90.5], ["M9", 282.0, 93.5],
  ["M9", 288.0, 81.5], ["M9", 288.0, 84.5], ["M9", 288.0, 87.5], ["M9", 288.0, 90.5], ["M9", 288.0, 93.5],
  ["M9", 282.0, 131.5], ["M9", 282.0, 134.5], ["M9", 282.0, 137.5], ["M9", 282.0, 140.5], ["M9", 282.0, 143.5],
  ["M9", 288.0, 131.5], ["M9", 288.0, 134.5], ["M9", 288.0, 137.5], ["M9", 288.0, 140.5], ["M9", 288.0, 143.5],
  ["M9", 282.0, 181.5], ["M9", 282.0, 184.5], ["M9", 282.0, 187.5], ["M9", 282.0, 190.5], ["M9", 282.0, 193.5],
  ["M9", 288.0, 181.5], ["M9", 288.0, 184.5], ["M9", 288.0, 187.5], ["M9", 288.0, 190.5], ["M9", 288.0, 193.5],
  ["M9", 282.0, 231.5], ["M9", 282.0, 234.5], ["M9", 282.0, 237.5], ["M9", 282.0, 240.5], ["M9", 282.0, 243.5],
  ["M9", 288.0, 231.5], ["M9", 288.0, 234.5], ["M9", 288.0, 237.5], ["M9", 288.0, 240.5], ["M9", 288.0, 243.5],
  ["M9", 282.0, 281.5], ["M9", 282.0, 284.5], ["M9", 282.0, 287.5], ["M9", 282.0, 290.5], ["M9", 282.0, 293.5],
  ["M9", 288.0, 281.5], ["M9", 288.0, 284.5], ["M9", 288.0, 287.5], ["M9", 288.0, 290.5], ["M9", 288.0, 293.5],
  ["M9", 282.0, 331.5], ["M9", 282.0, 334.5], ["M9", 282.0, 337.5], ["M9", 282.0, 340.5], ["M9", 282.0, 343.5],
  ["M9", 288.0, 331.5], ["M9", 288.0, 334.5], ["M9", 288.0, 337.5], ["M9", 288.0, 340.5], ["M9", 288.0, 343.5],
  ["M9", 282.0, 381.5], ["M9", 282.0, 384.5], ["M9", 282.0, 387.5], ["M9", 282.0, 390.5], ["M9", 282.0, 393.5],
  ["M9", 288.0, 381.5], ["M9", 288.0, 384.5], ["M9", 288.0, 387.5], ["M9", 288.0, 390.5], ["M9", 288.0, 393.5],
  ["M9", 282.0, 431.5], ["M9", 282.0, 434.5], ["M9", 282.0, 437.5], ["M9", 282.0, 440.5], ["M9", 282.0, 443.5],
  ["M9", 288.0, 431.5], ["M9", 288.0, 434.5], ["M9", 288.0, 437.5], ["M9", 288.0, 440.5], ["M9", 288.0, 443.5],
  ["M9", 332.0, 31.5], ["M9", 332.0, 34.5], ["M9", 332.0, 37.5], ["M9", 332.0, 40.5], ["M9", 332.0, 43.5],
  ["M9", 338.0, 31.5], ["M9", 338.0, 34.5], ["M9", 338.0, 37.5], ["M9", 338.0, 40.5], ["M9", 338.0, 43.5],
  ["M9", 332.0, 81.5], ["M9", 332.0, 84.5], ["M9", 332.0, 87.5], ["M9", 332.0, 90.5], ["M9", 332.0, 93.5],
  ["M9", 338.0, 81.5], ["M9", 338.0, 84.5], ["M9", 338.0, 87.5], ["M9", 338.0, 90.5], ["M9", 338.0, 93.5],
  ["M9", 332.0, 131.5], ["M9", 332.0, 134.5], ["M9", 332.0, 137.5], ["M9", 332.0, 140.5], ["M9", 332.0, 143.5],
  ["M9", 338.0, 131.5], ["M9", 338.0, 134.5], ["M9", 338.0, 137.5], ["M9", 338.0, 140.5], ["M9", 338.0, 143.5],
  ["M9", 332.0, 181.5], ["M9", 332.0, 184.5], ["M9", 332.0, 187.5], ["M9", 332.0, 190.5], ["M9", 332.0, 193.5],
  ["M9", 338.0, 181.5], ["M9", 338.0, 184.5], ["M9", 338.0, 187.5], ["M9", 338.0, 190.5], ["M9", 338.0, 193.5],
  ["M9", 332.0, 231.5], ["M9", 332.0, 234.5], ["M9", 332.0, 237.5], ["M9", 332.0, 240.5], ["M9", 332.0, 243.5],
  ["M9", 338.0, 231.5], ["M9", 338.0, 234.5], ["M9", 338.0, 237.5], ["M9", 338.0, 240.5], ["M9", 338.0, 243.5],
  ["M9", 332.0, 281.5], ["M9", 332.0, 284.5], ["M9", 332.0, 287.5], ["M9", 332.0, 290.5], ["M9", 332.0, 293.5],
  ["M9", 338.0, 281.5], ["M9", 338.0, 284.5], ["M9", 338.0, 287.5], ["M9", 338.0, 290.5], ["M9", 338.0, 293.5],
  ["M9", 332.0, 331.5], ["M9", 332.0, 334.5], ["M9", 332.0, 337.5], ["M9", 332.0, 340.5], ["M9", 332.0, 343.5],
  ["M9", 338.0, 331.5], ["M9", 338.0, 334.5], ["M9", 338.0, 337.5], ["M9", 338.0, 340.5], ["M9", 338.0, 343.5],
  ["M9", 332.0, 381.5], ["M9", 332.0, 384.5], ["M9", 332.0, 387.5], ["M9", 332.0, 390.5], ["M9", 332.0, 393.5],
  ["M9", 338.0, 381.5], ["M9", 338.0, 384.5], ["M9", 338.0, 387.5], ["M9", 338.0, 390.5], ["M9", 338.0, 393.5],
  ["M9", 332.0, 431.5], ["M9", 332.0, 434.5], ["M9", 332.0, 437.5], ["M9", 332.0, 440.5], ["M9", 332.0, 443.5],
  ["M9", 338.0, 431.5], ["M9", 338.0, 434.5], ["M9", 338.0, 437.5], ["M9", 338.0, 440.5], ["M9", 338.0, 443.5],
  ["M9", 382.0, 31.5], ["M9", 382.0, 34.5], ["M9", 382.0, 37.5], ["M9", 382.0, 40.5], ["M9", 382.0, 43.5],
  ["M9", 388.0, 31.5], ["M9", 388.0, 34.5], ["M9", 388.0, 37.5], ["M9", 388.0, 40.5], ["M9", 388.0, 43.5],
  ["M9", 382.0, 81.5], ["M9", 382.0, 84.5], ["M9", 382.0, 87.5], ["M9", 382.0, 90.5], ["M9", 382.0, 93.5],
  ["M9", 388.0, 81.5], ["M9", 388.0, 84.5], ["M9", 388.0, 87.5], ["M9", 388.0, 90.5], ["M9", 388.0, 93.5],
  ["M9", 382.0, 131.5], ["M9", 382.0, 134.5], ["M9", 382.0, 137.5], ["M9", 382.0, 140.5], ["M9", 382.0, 143.5],
  ["M9", 388.0, 131.5], ["M9", 388.0, 134.5], ["M9", 388.0, 137.5], ["M9", 388.0, 140.5], ["M9", 388.0, 143.5],
  ["M9", 382.0, 181.5], ["M9", 382.0, 184.5], ["M9", 382.0, 187.5], ["M9", 382.0, 190.5], ["M9", 382.0, 193.5],
  ["M9", 388.0, 181.5], ["M9", 388.0, 184.5], ["M9", 388.0, 187.5], ["M9", 388.0, 190.5], ["M9", 388.0, 193.5],
  ["M9", 382.0, 231.5], ["M9", 382.0, 234.5], ["M9", 382.0, 237.5], ["M9", 382.0, 240.5], ["M9", 382.0, 243.5],
  ["M9", 388.0, 231.5], ["M9", 388.0, 234.5], ["M9", 388.0, 237.5], ["M9", 388.0, 240.5], ["M9", 388.0, 243.5],
  ["M9", 382.0, 281.5], ["M9", 382.0, 284.5], ["M9", 382.0, 287.5], ["M9", 382.0, 290.5], ["M9", 382.0, 293.5],
  ["M9", 388.0, 281.5], ["M9", 388.0, 284.5], ["M9", 388.0, 287.5], ["M9", 388.0, 290.5], ["M9", 388.0, 293.5],
  ["M9", 382.0, 331.5], ["M9", 382.0, 334.5], ["M9", 382.0, 337.5], ["M9", 382.0, 340.5], ["M9", 382.0, 343.5],
  ["M9", 388.0, 331.5], ["M9", 388.0, 334.5], ["M9", 388.0, 337.5], ["M9", 388.0, 340.5], ["M9", 388.0, 343.5],
  ["M9", 382.0, 381.5], ["M9", 382.0, 384.5], ["M9", 382.0, 387.5], ["M9", 382.0, 390.5], ["M9", 382.0, 393.5],
  ["M9", 388.0, 381.5], ["M9", 388.0, 384.5], ["M9", 388.0, 387.5], ["M9", 388.0, 390.5], ["M9", 388.0, 393.5],
  ["M9", 382.0, 431.5], ["M9", 382.0, 434.5], ["M9", 382.0, 437.5], ["M9", 382.0, 440.5], ["M9", 382.0, 443.5],
  ["M9", 388.0, 431.5], ["M9", 388.0, 434.5], ["M9", 388.0, 437.5], ["M9", 388.0, 440.5], ["M9", 388.0, 443.5],
  ["M9", 432.0, 31.5], ["M9", 432.0, 34.5], ["M9", 432.0, 37.5], ["M9", 432.0, 40.5], ["M9", 432.0, 43.5],
  ["M9", 438.0, 31.5], ["M9", 438.0, 34.5], ["M9", 438.0, 37.5], ["M9", 438.0, 40.5], ["M9", 438.0, 43.5],
  ["M9", 432.0, 81.5], ["M9", 432.0, 84.5], ["M9", 432.0, 87.5], ["M9", 432.0, 90.5], ["M9", 432.0, 93.5],
  ["M9", 438.0, 81.5], ["M9", 438.0, 84.5], ["M9", 438.0, 87.5], ["M9", 438.0, 90.5], ["M9", 438.0, 93.5],
  ["M9", 432.0, 131.5], ["M9", 432.0, 134.5], ["M9", 432.0, 137.5], ["M9", 432.0, 140.5], ["M9", 432.0, 143.5],
  ["M9", 438.0, 131.5], ["M9", 438.0, 134.5], ["M9", 438.0, 137.5], ["M9", 438.0, 140.5], ["M9", 438.0, 143.5],
  ["M9", 432.0, 181.5], ["M9", 432.0, 184.5], ["M9", 432.0, 187.5], ["M9", 432.0, 190.5], ["M9", 432.0, 193.5],
  ["M9", 438.0, 181.5], ["M9", 438.0, 184.5], ["M9", 438.0, 187.5], ["M9", 438.0, 190.5], ["M9", 438.0, 193.5],
  ["M9", 432.0, 231.5], ["M9", 432.0, 234.5], ["M9", 432.0, 237.5], ["M9", 432.0, 240.5], ["M9", 432.0, 243.5],
  ["M9", 438.0, 231.5], ["M9", 438.0, 234.5], ["M9", 438.0, 237.5], ["M9", 438.0, 240.5], ["M9", 438.0, 243.5],
  ["M9", 432.0, 281.5], ["M9", 432.0, 284.5], ["M9", 432.0, 287.5], ["M9", 432.0, 290.5], ["M9", 432.0, 293.5],
  ["M9", 438.0, 281.5], ["M9", 438.0, 284.5], ["M9", 438.0, 287.5], ["M9", 438.0, 290.5], ["M9", 438.0, 293.5],
  ["M9", 432.0, 331.5], ["M9", 432.0, 334.5], ["M9", 432.0, 337.5], ["M9", 432.0, 340.5], ["M9", 432.0, 343.5],
  ["M9", 438.0, 331.5], ["M9", 438.0, 334.5], ["M9", 438.0, 337.5], ["M9", 438.0, 340.5], ["M9", 438.0, 343.5],
  ["M9", 432.0, 381.5], ["M9", 432.0, 384.5], ["M9", 432.0, 387.5], ["M9", 432.0, 390.5], ["M9", 432.0, 393.5],
  ["M9", 438.0, 381.5], ["M9", 438.0, 384.5], ["M9", 438.0, 387.5], ["M9", 438.0, 390.5], ["M9", 438.0, 393.5],
  ["M9", 432.0, 431.5], ["M9", 432.0, 434.5], ["M9", 432.0, 437.5], ["M9", 432.0, 440.5], ["M9", 432.0, 443.5],
  ["M9", 438.0, 431.5], ["M9", 438.0, 434.5], ["M9", 438.0, 437.5], ["M9", 438.0, 440.5], ["M9", 438.0, 443.5]
]

# The top's own layout does not change. It is signed off again on the
# partition's views after the ECO, against its frozen database. Its final
# files are copies of the frozen ones, and sign-off refuses a start that
# equals the final layout ("frozen.start is the final layout itself"), so
# this check and the two goals below fail to run until the top itself changes.
[frozen]
start = "$top_build/6_final.def"
keep = ["logic", "placement", "pins", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

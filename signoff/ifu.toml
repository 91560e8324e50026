include = "signoff/ifu.limits.toml"
design = "design.json"

# in scan shift the tester drives clk and pclk in phase; every other mode bounds them as asynchronous
related_clocks = [["clk", "pclk"]]

# a placed database can be judged early with -D stage=stitch
[vars]
flow = "build/flow"
stage = "final"

[files]
synth = "$flow/synth.v"
odb = "$flow/$stage.odb"
gds = "$flow/final.gds"

# supply feed points, one at each bump centre on its own net's M9 strap (50 um checkerboard about the die centre)
[power]
sources.VDD = [["M9", 24.22, 8.59], ["M9", 24.22, 108.59], ["M9", 74.22, 58.59], ["M9", 124.22, 8.59],
               ["M9", 124.22, 108.59], ["M9", 174.22, 58.59], ["M9", 224.22, 8.59], ["M9", 224.22, 108.59],
               ["M9", 274.22, 58.59], ["M9", 324.22, 8.59], ["M9", 324.22, 108.59]]
sources.VSS = [["M9", 27.42, 58.59], ["M9", 77.42, 8.59], ["M9", 77.42, 108.59], ["M9", 127.42, 58.59],
               ["M9", 177.42, 8.59], ["M9", 177.42, 108.59], ["M9", 227.42, 58.59], ["M9", 277.42, 8.59],
               ["M9", 277.42, 108.59], ["M9", 327.42, 58.59]]

# modes, the main one first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# macros, with whole-word write models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched in placement order after global placement and put in clock-leaf order after the tree, and test_mode and scan_en are held low in functional operation"

# lockup latches on the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each lockup latch holds a chain's bit for half a cycle where the chain passes between clk and pclk flops"

# test modes first
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets steady through shift and capture"

[[crossing]]
scheme = "other"
from = ["u_apb.hold_index", "u_apb.hold_wdata", "u_apb.hold_write"]
modes = ["capture"]
reason = "in capture the held request fields are scan data launched by the tester, and no handshake runs"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.sync_stage1", "u_core_reset.sync_stage2"]
reason = "the core reset is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.sync_stage1", "u_apb_reset.sync_stage2"]
reason = "the apb reset is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.ir", "u_tap.jtag_tdo", "u_tap.jtag_tdo_en", "u_tap.mbist_start", "u_tap.state"]
reason = "IEEE 1149.1 clears the controller, instruction register and MBIST control with trst_n directly, also with tck stopped, and TMS is held high while trst_n is released"

# handshakes and status
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_apb.u_core_regs.ack", "u_apb.u_core_regs.reset_flag", "u_apb.u_reset_flag_sync.q", "u_mbist.mbist_done", "u_mbist.mbist_running", "u_mbist_status_sync.q", "u_tap.mbist_start"]
reason = "apb request and acknowledge, the core reset flag, held until the apb side has seen it, and its acknowledge, MBIST start level, MBIST done and running, and the synchronized done back into clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_index", "u_apb.hold_wdata", "u_apb.hold_write"]
reason = "the request fields are held while the request is up and are used only after its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_core_regs.rdata"]
to = ["u_apb.apb_prdata"]
reason = "read data is held while the acknowledge is up and is taken only after its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.mbist_fail_hold"]
to = ["u_tap.dr_shift"]
reason = "the fail bits change only at the edge that sets done, and the engine sets done only while the synchronised done, brought back to clk, reads 0, so at any tck frequency they have been still for at least a tck period less two clk cycles at each capture that reads the synchronised done as 1, the only time they are captured"

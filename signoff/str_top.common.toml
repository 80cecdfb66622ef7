# Top level: settings shared by the release and its ECOs

# modes, the first is the main one
[[mode]]
name = "func"
sdc = ["constraints/str_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/str_top.shift.sdc"]

# kit SRAMs, the lane's among them
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# the specification's budgets hold in shift mode too
[[timing.port]]
name = ["afe*"]
modes = ["shift"]
input_ns = [0.3, 3.6]

[[timing.port]]
name = ["fft_*"]
modes = ["shift"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]

[[timing.port]]
name = ["dmp_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["pkt_*"]
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

# tester budgets of the scan ports
[[timing.port]]
name = ["scan_in"]
input_ns = [0.5, 2.0]

[[timing.port]]
name = ["scan_out"]
output_ns = [0.0, 2.0]

# drivers and loads of the neighbouring blocks
[[timing.port]]
name = ["clk_core", "clk_smp"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

[timing]
max_delay_ns = 7.5

# scan is stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement, so the RTL ties scan_out low"

# resets: synchronized in functional mode, driven by the tester in shift
# Each lane is a hardened block with its own reset synchronizers, signed off
# at its own level; at the top the resets end at the lane's pins.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_smp_n"]
to = ["u_lane*.rst_core_n", "u_lane*.rst_smp_n"]
modes = ["func"]
reason = "the lane synchronizes each reset itself, in its reset_sync instances, and its own sign-off checks them"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asserted on its own at any time and released through its domain's two-stage reset synchronizers at the top and in each lane; the other domain sees it only as a synchronized level"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_smp_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the clears and holds them inactive while shifting"

# constant lane outputs, which the lane's views give no arc
[[crossing]]
scheme = "static"
from = [
  "u_lane0.cfg_error[7]", "u_lane0.cfg_error[6]", "u_lane0.cfg_error[5]", "u_lane0.cfg_error[4]", "u_lane0.cfg_error[3]", "u_lane0.cfg_error[2]", "u_lane0.cfg_status[7]", "u_lane0.cfg_status[6]",
  "u_lane1.cfg_error[7]", "u_lane1.cfg_error[6]", "u_lane1.cfg_error[5]", "u_lane1.cfg_error[4]", "u_lane1.cfg_error[3]", "u_lane1.cfg_error[2]", "u_lane1.cfg_status[7]", "u_lane1.cfg_status[6]",
  "u_lane2.cfg_error[7]", "u_lane2.cfg_error[6]", "u_lane2.cfg_error[5]", "u_lane2.cfg_error[4]", "u_lane2.cfg_error[3]", "u_lane2.cfg_error[2]", "u_lane2.cfg_status[7]", "u_lane2.cfg_status[6]",
  "u_lane3.cfg_error[7]", "u_lane3.cfg_error[6]", "u_lane3.cfg_error[5]", "u_lane3.cfg_error[4]", "u_lane3.cfg_error[3]", "u_lane3.cfg_error[2]", "u_lane3.cfg_status[7]", "u_lane3.cfg_status[6]"
]
to = ["u_pkt_decoder.answer_error", "u_pkt_decoder.status_word"]
reason = "the lane ties bits 7:2 of cfg_error and bits 7:6 of its status word to 0, since it answers only the error codes 0x00 to 0x03 and those status bits are unused; the lane's views give these pins no arc, so they read as asynchronous, and the registers that take them never see them change"

# power of release 1.1: at least 20% below release 1.0 (243.81 mW), under the
# same workload as release 1.0
[[goal]]
figure = "power_mw"
max = 195.0

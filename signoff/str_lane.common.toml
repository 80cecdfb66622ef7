# Lane partition: settings shared by the release and its ECOs

# modes, the first is the main one
[[mode]]
name = "func"
sdc = ["constraints/str_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/str_lane.shift.sdc"]

# kit SRAMs
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# port budgets, derived in the plan's section on port budgets
[[timing.port]]
name = ["afe_data", "afe_valid"]
input_ns = [0.3, 3.8]

[[timing.port]]
name = ["win_request", "win_data", "win_valid", "win_last", "win_overrun"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["win_grant", "win_ready"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["tone_data", "tone_index", "tone_valid"]
input_ns = [0.0, 1.5]

[[timing.port]]
name = ["tone_ready"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["eq_data", "eq_index", "eq_flags", "eq_valid"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["eq_ready"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["cfg_lane_index", "cfg_lane_en", "cfg_req", "cfg_write", "cfg_tap", "cfg_addr", "cfg_epoch", "cfg_wdata"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["cfg_alive", "cfg_ack", "cfg_error", "cfg_rdata", "cfg_event", "cfg_status"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_in"]
input_ns = [0.5, 4.0]

[[timing.port]]
name = ["scan_out"]
output_ns = [0.0, 4.0]

# drivers and loads: the top's repeaters on both sides of every pin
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

# crossings between clk_smp and clk_core, all inside the sample FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_gray", "u_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, three stages on the reading side"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_alive", "u_fifo.rd_alive", "u_fifo.overflow_toggle"]
reason = "level flags that carry a reset of one side and an overflow toggle into the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.storage"]
reason = "FIFO words, read only after the write pointer that covers them has crossed"

# resets: synchronized in functional mode, driven by the tester in shift
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_smp_n"]
modes = ["func"]
reason = "each asserted on its own at any time and released through its domain's two-stage reset synchronizer; the other domain sees it only as a synchronized level"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_smp_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the clears and holds them inactive while shifting"

[[allow]]
what = "unread_input"
names = ["cfg_lane_index"]
reason = "the lane's number is a constant that the top ties, and no lane unit needs it yet; the port keeps the four placements on one interface"

[[allow]]
what = "constant_output"
names = ["cfg_error[7]", "cfg_error[6]", "cfg_error[5]", "cfg_error[4]", "cfg_error[3]", "cfg_error[2]", "cfg_status[7]", "cfg_status[6]"]
reason = "the lane answers only the error codes 0x00 to 0x03, so bits 7:2 of cfg_error are 0, and bits 7:6 of the status word are unused and read 0 (interface specification, Registers and Status word); the ports keep the top's 8-bit error code and 32-bit status word"

# power from a run that streams windows and tones at the signed-off periods;
# the first run, the model's self-test, toggles no clock
[power]
workload = "test=lock,seed=1"

# power of release 1.1: at least 20% below release 1.0 (54.03 mW), under the
# same workload as release 1.0
[[goal]]
figure = "power_mw"
max = 43.0

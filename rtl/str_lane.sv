// Receive timing lane

module str_lane #(
  parameter int LAGS = 32
) (
  input  logic        clk_core,
  input  logic        clk_smp,
  input  logic        rst_core_n,
  input  logic        rst_smp_n,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic [11:0] afe_data,
  input  logic        afe_valid,

  output logic        win_request,
  input  logic        win_grant,
  output logic [47:0] win_data,
  output logic        win_valid,
  input  logic        win_ready,
  output logic        win_last,
  output logic        win_overrun,

  input  logic [31:0] tone_data,
  input  logic [7:0]  tone_index,
  input  logic        tone_valid,
  output logic        tone_ready,

  output logic [25:0] eq_data,
  output logic [7:0]  eq_index,
  output logic [1:0]  eq_flags,
  output logic        eq_valid,
  input  logic        eq_ready,

  input  logic [1:0]  cfg_lane_index,
  input  logic        cfg_lane_en,
  output logic        cfg_alive,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic        cfg_tap,
  input  logic [7:0]  cfg_addr,
  input  logic [7:0]  cfg_epoch,
  input  logic [63:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [7:0]  cfg_error,
  output logic [63:0] cfg_rdata,
  output logic        cfg_event,
  output logic [31:0] cfg_status
);

endmodule

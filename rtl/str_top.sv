// Receive timing block, four lanes

module str_top (
  input  logic        clk_core,
  input  logic        clk_smp,
  input  logic        rst_core_n,
  input  logic        rst_smp_n,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [35:0] scan_in,
  output logic [35:0] scan_out,

  input  logic [11:0] afe0_data,
  input  logic        afe0_valid,
  input  logic [11:0] afe1_data,
  input  logic        afe1_valid,
  input  logic [11:0] afe2_data,
  input  logic        afe2_valid,
  input  logic [11:0] afe3_data,
  input  logic        afe3_valid,

  output logic [47:0] fft_smp_data,
  output logic        fft_smp_valid,
  input  logic        fft_smp_ready,

  input  logic [63:0] fft_tone_data,
  input  logic        fft_tone_valid,
  output logic        fft_tone_ready,

  output logic [63:0] dmp_data,
  output logic        dmp_valid,
  input  logic        dmp_ready,

  input  logic [31:0] pkt_in_data,
  input  logic        pkt_in_valid,
  output logic        pkt_in_ready,

  output logic [31:0] pkt_out_data,
  output logic        pkt_out_valid,
  input  logic        pkt_out_ready
);

endmodule

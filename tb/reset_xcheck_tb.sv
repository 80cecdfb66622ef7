// Four-state reset check

module reset_xcheck_tb;
  localparam real CORE_PERIOD_NS = 7.5;
  localparam real SMP_PERIOD_NS = 8.0;
  localparam real RESET_NS = 128.0;
  localparam int CHECK_CYCLES = 64;
  localparam int SCAN_CHAINS = 44;

  logic clk_core = 1'b0;
  logic clk_smp = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_smp_n = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [47:0] fft_smp_data;
  logic fft_smp_valid;
  logic fft_tone_ready;
  logic [63:0] dmp_data;
  logic dmp_valid;
  logic pkt_in_ready;
  logic [31:0] pkt_out_data;
  logic pkt_out_valid;

  str_top dut (
    .clk_core      (clk_core),
    .clk_smp       (clk_smp),
    .rst_core_n    (rst_core_n),
    .rst_smp_n     (rst_smp_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .afe0_data     (12'b0),
    .afe0_valid    (1'b0),
    .afe1_data     (12'b0),
    .afe1_valid    (1'b0),
    .afe2_data     (12'b0),
    .afe2_valid    (1'b0),
    .afe3_data     (12'b0),
    .afe3_valid    (1'b0),
    .fft_smp_data  (fft_smp_data),
    .fft_smp_valid (fft_smp_valid),
    .fft_smp_ready (1'b1),
    .fft_tone_data (64'b0),
    .fft_tone_valid(1'b0),
    .fft_tone_ready(fft_tone_ready),
    .dmp_data      (dmp_data),
    .dmp_valid     (dmp_valid),
    .dmp_ready     (1'b1),
    .pkt_in_data   (32'b0),
    .pkt_in_valid  (1'b0),
    .pkt_in_ready  (pkt_in_ready),
    .pkt_out_data  (pkt_out_data),
    .pkt_out_valid (pkt_out_valid),
    .pkt_out_ready (1'b1)
  );

  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

  initial begin
    #(3.1);
    forever #(SMP_PERIOD_NS / 2.0) clk_smp = ~clk_smp;
  end

  int misses = 0;

  // Report one control output that is not 0 or 1
  task automatic check(string name, logic [SCAN_CHAINS-1:0] value, int width);
    for (int i = 0; i < width; i++)
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        misses++;
        if (misses <= 5)
          $display("reset_xcheck: %0.1f ns: %s[%0d] is %b after reset", $realtime, name, i, value[i]);
      end
  endtask

  initial begin
    $display("reset_xcheck: both resets low for %0.1f ns from an unknown state", RESET_NS);
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    $display("reset_xcheck: resets released, checking for %0d clk_core cycles", CHECK_CYCLES);
    repeat (CHECK_CYCLES) begin
      @(negedge clk_core);
      check("fft_smp_valid", SCAN_CHAINS'(fft_smp_valid), 1);
      check("fft_tone_ready", SCAN_CHAINS'(fft_tone_ready), 1);
      check("dmp_valid", SCAN_CHAINS'(dmp_valid), 1);
      check("pkt_in_ready", SCAN_CHAINS'(pkt_in_ready), 1);
      check("pkt_out_valid", SCAN_CHAINS'(pkt_out_valid), 1);
      check("scan_out", scan_out, SCAN_CHAINS);
    end
    if (misses != 0) begin
      $display("reset_xcheck: FAIL, %0d unknown control output samples", misses);
      $error("unknown control outputs after reset");
    end else begin
      $display("reset_xcheck: PASS, every valid, ready and scan_out bit is known after reset");
    end
    $finish;
  end
endmodule

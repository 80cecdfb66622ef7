// Sample word FIFO between clk_smp and clk_core

module cdc_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        wr_valid,
  input  logic [47:0] wr_data,
  output logic        wr_clear,
  output logic        rd_valid,
  output logic [47:0] rd_data,
  input  logic        rd_pop,
  input  logic        rd_clear,
  output logic        rd_flush,
  output logic        rd_overflow
);

  localparam int DEPTH = 8;

  logic [47:0] storage [DEPTH];

  logic       wr_alive;
  logic [3:0] wr_binary;
  logic [3:0] wr_gray;
  logic [3:0] wr_binary_next;
  logic [3:0] rd_gray_at_wr;
  logic       rd_alive_at_wr;
  logic       wr_full;
  logic       wr_accept;
  logic       wr_lost;
  logic       overflow_toggle;
  logic       overflow_recent;

  logic       rd_alive;
  logic [3:0] rd_binary;
  logic [3:0] rd_gray;
  logic [3:0] rd_binary_next;
  logic [3:0] wr_gray_at_rd;
  logic       wr_alive_at_rd;
  logic       overflow_toggle_at_rd;
  logic       overflow_toggle_seen;
  logic       draining;
  logic [3:0] drain_target;
  logic       rd_advance;

  // alive flags of both sides
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_alive <= 1'b0;
    end else begin
      wr_alive <= 1'b1;
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_alive <= 1'b0;
    end else begin
      rd_alive <= 1'b1;
    end
  end

  // Cross the alive flags in two stages and the pointers and overflow toggle in
  // three. A reset of one side then reaches the other as a clear no later than
  // the pointer jump that it causes, so a stale pointer is never acted on.
  sync_bits #(.WIDTH(1), .STAGES(2)) u_rd_alive_sync (
    .clk      (wr_clk),
    .rst_n    (wr_rst_n),
    .data_in  (rd_alive),
    .data_out (rd_alive_at_wr)
  );

  sync_bits #(.WIDTH(4), .STAGES(3)) u_rd_pointer_sync (
    .clk      (wr_clk),
    .rst_n    (wr_rst_n),
    .data_in  (rd_gray),
    .data_out (rd_gray_at_wr)
  );

  sync_bits #(.WIDTH(1), .STAGES(2)) u_wr_alive_sync (
    .clk      (rd_clk),
    .rst_n    (rd_rst_n),
    .data_in  (wr_alive),
    .data_out (wr_alive_at_rd)
  );

  sync_bits #(.WIDTH(4), .STAGES(3)) u_wr_pointer_sync (
    .clk      (rd_clk),
    .rst_n    (rd_rst_n),
    .data_in  (wr_gray),
    .data_out (wr_gray_at_rd)
  );

  sync_bits #(.WIDTH(1), .STAGES(3)) u_overflow_sync (
    .clk      (rd_clk),
    .rst_n    (rd_rst_n),
    .data_in  (overflow_toggle),
    .data_out (overflow_toggle_at_rd)
  );

  // write side
  assign wr_clear = ~rd_alive_at_wr;
  assign wr_full = (wr_gray == {~rd_gray_at_wr[3:2], rd_gray_at_wr[1:0]});
  assign wr_accept = wr_valid & wr_alive & ~wr_clear & ~wr_full;
  assign wr_lost = wr_valid & wr_alive & ~wr_clear & wr_full;
  assign wr_binary_next = wr_binary + 4'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (wr_clear) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (wr_accept) begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // Keep the words out of the write reset, because the read side may still
  // take a valid word in the cycles before it sees that reset.
  //
  // Synthesis leaves these words, like every clk_smp register, without enable
  // gates. test_mode reaches each clk_smp clear through the bypass of the
  // clk_smp reset synchronizer and is timed to clk_core, so every clk_smp
  // enable lies on a crossing path that the constraints make an exception.
  always_ff @(posedge wr_clk) begin
    if (wr_accept) begin
      storage[wr_binary[2:0]] <= wr_data;
    end
  end

  // Toggle at most every second write cycle for lost words, so that each level
  // lasts longer than a read clock period. Losses closer together give one
  // pulse.
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      overflow_toggle <= 1'b0;
      overflow_recent <= 1'b0;
    end else if (wr_clear) begin
      overflow_toggle <= 1'b0;
      overflow_recent <= 1'b0;
    end else begin
      overflow_recent <= wr_lost & ~overflow_recent;
      if (wr_lost & ~overflow_recent) begin
        overflow_toggle <= ~overflow_toggle;
      end
    end
  end

  // read side
  assign rd_flush = ~wr_alive_at_rd;
  assign rd_valid = rd_alive & wr_alive_at_rd & ~draining & (rd_gray != wr_gray_at_rd);
  assign rd_data = storage[rd_binary[2:0]];
  assign rd_binary_next = rd_binary + 4'd1;
  assign rd_advance = (rd_pop & rd_valid) | (draining & (rd_gray != drain_target));

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (rd_flush) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (rd_advance) begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  // Drop words by stepping the pointer one word a cycle, because a jump of
  // several Gray steps could be sampled wrongly by the write side.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      draining <= 1'b0;
      drain_target <= '0;
    end else if (rd_flush) begin
      draining <= 1'b0;
    end else if (rd_clear) begin
      draining <= 1'b1;
      drain_target <= wr_gray_at_rd;
    end else if (draining & (rd_gray == drain_target)) begin
      draining <= 1'b0;
    end
  end

  // overflow pulse
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      overflow_toggle_seen <= 1'b0;
      rd_overflow <= 1'b0;
    end else begin
      overflow_toggle_seen <= overflow_toggle_at_rd;
      rd_overflow <= (overflow_toggle_at_rd ^ overflow_toggle_seen) & wr_alive_at_rd;
    end
  end

endmodule

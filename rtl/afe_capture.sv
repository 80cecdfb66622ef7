// AFE sample capture

module afe_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [11:0] afe_data,
  input  logic        afe_valid,
  output logic        word_valid,
  output logic [47:0] word_data
);

  logic [11:0] port_data;
  logic        port_valid;
  logic [1:0]  slot;

  // register the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_data <= '0;
      port_valid <= 1'b0;
    end else begin
      port_data <= afe_data;
      port_valid <= afe_valid & ~clear;
    end
  end

  // Pack four samples in place, first in the low bits. The FIFO takes the
  // word at the edge after its last sample, so the next word's first sample
  // can be written at that edge without harm.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      word_valid <= 1'b0;
      word_data <= '0;
    end else if (clear) begin
      slot <= '0;
      word_valid <= 1'b0;
    end else begin
      word_valid <= port_valid & (slot == 2'd3);
      if (port_valid) begin
        slot <= slot + 2'd1;
        case (slot)
          2'd0: word_data[11:0] <= port_data;
          2'd1: word_data[23:12] <= port_data;
          2'd2: word_data[35:24] <= port_data;
          default: word_data[47:36] <= port_data;
        endcase
      end
    end
  end

endmodule

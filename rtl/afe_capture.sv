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
  logic [35:0] partial;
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

  // pack four samples, first in the low bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial <= '0;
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
          2'd0: partial[11:0] <= port_data;
          2'd1: partial[23:12] <= port_data;
          2'd2: partial[35:24] <= port_data;
          default: word_data <= {port_data, partial};
        endcase
      end
    end
  end

endmodule

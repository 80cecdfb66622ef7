// Tap store

module tap_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        eq_read,
  input  logic [7:0]  eq_index,

  input  logic        rotate_access,
  input  logic        rotate_write,
  input  logic [7:0]  rotate_index,
  input  logic [63:0] rotate_data,
  output logic        rotate_grant,

  input  logic        host_access,
  input  logic        host_write,
  input  logic [7:0]  host_index,
  input  logic [63:0] host_data,
  output logic        host_grant,
  output logic        host_read_valid,

  output logic [63:0] read_data
);

  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_read_data;
  logic        host_read_issued;

  // fixed priority: equalizer, rotation, host
  assign rotate_grant = rotate_access & ~eq_read;
  assign host_grant = host_access & ~eq_read & ~rotate_access;

  // select the access of this cycle
  always_comb begin
    if (eq_read) begin
      sram_enable = 1'b1;
      sram_write = 1'b0;
      sram_address = eq_index;
    end else if (rotate_access) begin
      sram_enable = 1'b1;
      sram_write = rotate_write;
      sram_address = rotate_index;
    end else begin
      sram_enable = host_access;
      sram_write = host_access & host_write;
      sram_address = host_index;
    end
  end

  assign sram_write_data = rotate_access ? rotate_data : host_data;

  sram_1p_256x64 u_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  // Capture the macro output in every cycle with no logic in front of the
  // flop, because its clock-to-output leaves little of the period. Readers
  // use it only in the cycle their own read tag says.
  always_ff @(posedge clk) begin
    read_data <= sram_read_data;
  end

  // tag host reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_read_issued <= 1'b0;
      host_read_valid <= 1'b0;
    end else begin
      host_read_issued <= host_grant & ~host_write;
      host_read_valid <= host_read_issued;
    end
  end

endmodule

// Tone reorder of one lane

module tone_reorder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        expect_tones,
  input  logic        write_valid,
  input  logic [6:0]  write_beat,
  input  logic [63:0] write_pair,
  output logic        half_free,
  output logic        empty,

  output logic [31:0] tone_data,
  output logic [7:0]  tone_index,
  output logic        tone_valid,
  input  logic        tone_ready
);

  localparam int FIFO_DEPTH = 4;

  logic bank_clk;
  logic gate_enable;

  // half states
  logic       write_half;
  logic       filling;
  logic [1:0] full;
  logic       read_half;
  logic [7:0] read_tone;
  logic       write_last;
  logic       read_issue;
  logic       read_last;

  // bank ports
  logic [7:0]  write_address;
  logic [6:0]  write_row;
  logic        read_valid_q;
  logic        read_bank_q;
  logic [7:0]  read_address_q;
  logic [31:0] bank0_read;
  logic [31:0] bank1_read;
  logic [31:0] bank0_q;
  logic [31:0] bank1_q;

  // read pipeline
  logic       macro_valid;
  logic       macro_bank;
  logic       data_valid;
  logic       data_bank;

  // output FIFO
  logic [FIFO_DEPTH-1:0][31:0] fifo_data;
  logic [1:0]                  fifo_write;
  logic [1:0]                  fifo_read;
  logic [2:0]                  fifo_count;
  logic [2:0]                  pending;
  logic                        fifo_pop;

  // write tones at the bit-reversed row of the beat
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      write_row[i] = write_beat[6 - i];
    end
  end

  assign write_address = {write_half, write_row};
  assign write_last = write_valid & (write_beat == 7'd127);

  // track the halves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_half <= 1'b0;
      filling <= 1'b0;
      full <= '0;
      read_half <= 1'b0;
      read_tone <= '0;
    end else begin
      if (write_valid) begin
        filling <= 1'b1;
      end
      if (write_last) begin
        filling <= 1'b0;
        full[write_half] <= 1'b1;
        write_half <= ~write_half;
      end
      if (read_issue) begin
        read_tone <= read_tone + 8'd1;
      end
      if (read_last) begin
        full[read_half] <= 1'b0;
        read_half <= ~read_half;
      end
    end
  end

  // A half in use blocks the next window, so the FFT stalls rather than overwrite.
  assign half_free = filling ? ~full[~write_half] : ~full[write_half];

  // issue a read when the FIFO has room for every read in flight
  assign fifo_pop = tone_valid & tone_ready;
  assign pending = fifo_count + {2'd0, read_valid_q} + {2'd0, macro_valid} + {2'd0, data_valid};
  assign read_issue = full[read_half] & ((pending < 3'(FIFO_DEPTH)) | ((pending == 3'(FIFO_DEPTH)) & fifo_pop));
  assign read_last = read_issue & (read_tone == 8'd255);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_bank_q <= 1'b0;
      read_address_q <= '0;
      macro_valid <= 1'b0;
      macro_bank <= 1'b0;
      data_valid <= 1'b0;
      data_bank <= 1'b0;
    end else begin
      read_valid_q <= read_issue;
      if (read_issue) begin
        read_bank_q <= read_tone[7];
        read_address_q <= {read_half, read_tone[6:0]};
      end
      macro_valid <= read_valid_q;
      macro_bank <= read_bank_q;
      data_valid <= macro_valid;
      data_bank <= macro_bank;
    end
  end

  // run the banks while they hold or are about to receive tones
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b0;
    end else begin
      gate_enable <= expect_tones | filling | (full != 2'b00) | read_valid_q;
    end
  end

  clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (bank_clk)
  );

  // bank 0 holds tones 0 to 127, bank 1 tones 128 to 255
  sram_2p_256x32 u_bank0 (
    .clk           (bank_clk),
    .scan_en       (scan_en),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_data    (write_pair[31:0]),
    .read_enable   (read_valid_q & ~read_bank_q),
    .read_address  (read_address_q),
    .read_data     (bank0_read)
  );

  sram_2p_256x32 u_bank1 (
    .clk           (bank_clk),
    .scan_en       (scan_en),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_data    (write_pair[63:32]),
    .read_enable   (read_valid_q & read_bank_q),
    .read_address  (read_address_q),
    .read_data     (bank1_read)
  );

  // Register read data straight out of the macros, because their 5.15 ns
  // clock-to-output leaves no room for a select in front.
  always_ff @(posedge bank_clk) begin
    bank0_q <= bank0_read;
    bank1_q <= bank1_read;
  end

  // queue tones for the lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
      tone_index <= '0;
    end else begin
      if (data_valid) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 2'd1;
        tone_index <= tone_index + 8'd1;
      end
      fifo_count <= fifo_count + {2'd0, data_valid} - {2'd0, fifo_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      fifo_data[fifo_write] <= data_bank ? bank1_q : bank0_q;
    end
  end

  assign tone_valid = fifo_count != 3'd0;
  assign tone_data = fifo_data[fifo_read];

  assign empty = ~filling & (full == 2'b00) & ~read_valid_q & ~macro_valid & ~data_valid & ~tone_valid;

endmodule

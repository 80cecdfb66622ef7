// Tone equalizer

module tone_equalizer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] tone_data,
  input  logic [7:0]  tone_index,
  input  logic        tone_valid,
  output logic        tone_ready,

  output logic [25:0] eq_data,
  output logic [7:0]  eq_index,
  output logic [1:0]  eq_flags,
  output logic        eq_valid,
  input  logic        eq_ready,

  input  logic        epoch_bit,
  input  logic        hold_next,
  output logic        tone_last,

  output logic        tap_read,
  output logic [7:0]  tap_index,
  input  logic [63:0] tap_word,

  input  logic        rotate_valid,
  input  logic [7:0]  rotate_index,
  input  logic [31:0] rotate_twiddle0,
  input  logic [31:0] rotate_twiddle1,
  output logic        rotated_valid,
  output logic [7:0]  rotated_index,
  output logic [63:0] rotated_word
);

  // tones accepted and not yet sent, and the output queue that holds them
  localparam int DEPTH = 8;

  logic accept;
  logic leave;

  assign accept = tone_valid & tone_ready;
  assign leave = eq_valid & eq_ready;
  assign tone_last = accept & (tone_index == 8'd255);

  // accepted tone and the one before it
  logic        s0_valid;
  logic [31:0] s0_tone;
  logic [31:0] s0_previous;
  logic [7:0]  s0_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      s0_previous <= (tone_index == 8'd0) ? 32'd0 : s0_tone;
      s0_tone <= tone_data;
      s0_index <= tone_index;
    end
  end

  // Read the taps in the transfer cycle. The equalizer has priority at the
  // tap store, so no host write can land between this read and the tone.
  assign tap_read = accept;
  assign tap_index = tone_index;

  // delay the tone while the macro and the tap store register read
  logic        s1_valid;
  logic [31:0] s1_tone;
  logic [31:0] s1_previous;
  logic [7:0]  s1_index;
  logic        s1_epoch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_tone <= s0_tone;
    s1_previous <= s0_previous;
    s1_index <= s0_index;
    s1_epoch <= epoch_bit;
  end

  // A rotation word takes the tone's place: W0 is multiplied by the first
  // twiddle and W1 by the second, and the two products are kept apart.
  logic [31:0] operand0;
  logic [31:0] operand1;

  assign operand0 = rotate_valid ? rotate_twiddle0 : s1_tone;
  assign operand1 = rotate_valid ? rotate_twiddle1 : s1_previous;

  // parts of the taps and of both operands
  logic signed [15:0] tap_real [2];
  logic signed [15:0] tap_imag [2];
  logic [15:0]        operand_real [2];
  logic [15:0]        operand_imag [2];

  assign tap_real[0] = tap_word[15:0];
  assign tap_imag[0] = tap_word[31:16];
  assign tap_real[1] = tap_word[47:32];
  assign tap_imag[1] = tap_word[63:48];
  assign operand_real[0] = operand0[15:0];
  assign operand_imag[0] = operand0[31:16];
  assign operand_real[1] = operand1[15:0];
  assign operand_imag[1] = operand1[31:16];

  // Split each complex product on the operand's bytes, because a whole
  // 16x16 product does not fit one period at the slow corner. Each byte's
  // two products are summed at once, so one carry chain serves both.
  logic signed [24:0] real_high [2];
  logic signed [24:0] real_low [2];
  logic signed [24:0] imag_high [2];
  logic signed [24:0] imag_low [2];

  for (genvar term = 0; term < 2; term++) begin : g_term
    logic signed [7:0] real_upper;
    logic signed [7:0] imag_upper;
    logic signed [8:0] real_lower;
    logic signed [8:0] imag_lower;

    assign real_upper = operand_real[term][15:8];
    assign imag_upper = operand_imag[term][15:8];
    assign real_lower = {1'b0, operand_real[term][7:0]};
    assign imag_lower = {1'b0, operand_imag[term][7:0]};

    always_ff @(posedge clk) begin
      real_high[term] <= tap_real[term] * real_upper - tap_imag[term] * imag_upper;
      real_low[term] <= tap_real[term] * real_lower - tap_imag[term] * imag_lower;
      imag_high[term] <= tap_real[term] * imag_upper + tap_imag[term] * real_upper;
      imag_low[term] <= tap_real[term] * imag_lower + tap_imag[term] * real_lower;
    end
  end

  // carry the item kind and tags along the arithmetic
  logic       s3_tone;
  logic       s4_tone;
  logic       s3_rotate;
  logic       s4_rotate;
  logic [7:0] s3_index;
  logic [7:0] s4_index;
  logic       s3_epoch;
  logic       s4_epoch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_tone <= 1'b0;
      s4_tone <= 1'b0;
      s3_rotate <= 1'b0;
      s4_rotate <= 1'b0;
    end else begin
      s3_tone <= s1_valid;
      s4_tone <= s3_tone;
      s3_rotate <= rotate_valid;
      s4_rotate <= s3_rotate;
    end
  end

  always_ff @(posedge clk) begin
    s3_index <= rotate_valid ? rotate_index : s1_index;
    s3_epoch <= s1_epoch;
    s4_index <= s3_index;
    s4_epoch <= s3_epoch;
  end

  // Join the bytes of each complex product. The rounding constant goes in
  // here: 2^17 once for a tone, 2^14 into each part of a rotated tap.
  logic signed [32:0] round_first;
  logic signed [32:0] round_second;
  logic signed [32:0] pair_sum [4];

  assign round_first = s3_rotate ? 33'sd16384 : 33'sd131072;
  assign round_second = s3_rotate ? 33'sd16384 : 33'sd0;

  logic signed [32:0] byte_high [4];
  logic signed [32:0] byte_low [4];

  assign byte_high[0] = 33'(real_high[0]) <<< 8;
  assign byte_high[1] = 33'(imag_high[0]) <<< 8;
  assign byte_high[2] = 33'(real_high[1]) <<< 8;
  assign byte_high[3] = 33'(imag_high[1]) <<< 8;
  assign byte_low[0] = 33'(real_low[0]);
  assign byte_low[1] = 33'(imag_low[0]);
  assign byte_low[2] = 33'(real_low[1]);
  assign byte_low[3] = 33'(imag_low[1]);

  always_ff @(posedge clk) begin
    pair_sum[0] <= byte_high[0] + byte_low[0] + round_first;
    pair_sum[1] <= byte_high[1] + byte_low[1] + round_first;
    pair_sum[2] <= byte_high[2] + byte_low[2] + round_second;
    pair_sum[3] <= byte_high[3] + byte_low[3] + round_second;
  end

  // equalized tone: add both products, shift by 18 and saturate to 13 bits
  // the low 18 bits only carry into the kept part
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [33:0] total_real;
  logic signed [33:0] total_imag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]        scaled_real;
  logic [15:0]        scaled_imag;
  logic               over_real;
  logic               over_imag;
  logic [12:0]        result_real;
  logic [12:0]        result_imag;

  assign total_real = pair_sum[0] + pair_sum[2];
  assign total_imag = pair_sum[1] + pair_sum[3];
  assign scaled_real = total_real[33:18];
  assign scaled_imag = total_imag[33:18];
  assign over_real = (scaled_real[15:12] != 4'b0000) && (scaled_real[15:12] != 4'b1111);
  assign over_imag = (scaled_imag[15:12] != 4'b0000) && (scaled_imag[15:12] != 4'b1111);
  assign result_real = over_real ? {scaled_real[15], {12{~scaled_real[15]}}} : scaled_real[12:0];
  assign result_imag = over_imag ? {scaled_imag[15], {12{~scaled_imag[15]}}} : scaled_imag[12:0];

  // rotated tap: shift each part by 15 and saturate to 16 bits
  logic [17:0] scaled_part [4];
  logic        over_part [4];
  logic [15:0] rotated_part [4];

  for (genvar part = 0; part < 4; part++) begin : g_part
    assign scaled_part[part] = pair_sum[part][32:15];
    assign over_part[part] = (scaled_part[part][17:15] != 3'b000) && (scaled_part[part][17:15] != 3'b111);
    assign rotated_part[part] = over_part[part] ? {scaled_part[part][17], {15{~scaled_part[part][17]}}} : scaled_part[part][15:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated_valid <= 1'b0;
    end else begin
      rotated_valid <= s4_rotate;
    end
  end

  always_ff @(posedge clk) begin
    rotated_index <= s4_index;
    rotated_word <= {rotated_part[3], rotated_part[2], rotated_part[1], rotated_part[0]};
  end

  // output queue
  logic [35:0] queue [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic        queue_valid;
  logic        output_advance;
  logic [3:0]  outstanding;
  logic [3:0]  outstanding_next;

  always_ff @(posedge clk) begin
    if (s4_tone) begin
      queue[write_pointer[2:0]] <= {over_real | over_imag, s4_epoch, s4_index, result_imag, result_real};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
    end else begin
      if (s4_tone) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (queue_valid && output_advance) begin
        read_pointer <= read_pointer + 4'd1;
      end
    end
  end

  assign queue_valid = write_pointer != read_pointer;

  // Drive the eq_ ports from a register, because they cross to the merge at
  // the east end with 3.0 ns left outside the lane. The register adds one
  // cycle, so a tone leaves 6 cycles after its transfer.
  assign output_advance = eq_ready | ~eq_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_valid <= 1'b0;
    end else if (output_advance) begin
      eq_valid <= queue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_valid && output_advance) begin
      {eq_flags, eq_index, eq_data} <= queue[read_pointer[2:0]];
    end
  end

  // Decide tone_ready a cycle ahead. Counting every tone from its transfer
  // until it leaves eq_ keeps the queue from overflowing while the pipeline
  // cannot stall. Six tones are in flight at full rate, two below the limit.
  assign outstanding_next = outstanding + {3'd0, accept} - {3'd0, leave};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 4'd0;
      tone_ready <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      tone_ready <= (outstanding_next < 4'(DEPTH)) & ~hold_next;
    end
  end

endmodule

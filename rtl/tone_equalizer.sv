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

  // read the taps of the tone
  assign tap_read = s0_valid;
  assign tap_index = s0_index;

  // delay the tone while the macro and the tap store register read
  logic        s1_valid;
  logic        s2_valid;
  logic [31:0] s1_tone;
  logic [31:0] s2_tone;
  logic [31:0] s1_previous;
  logic [31:0] s2_previous;
  logic [7:0]  s1_index;
  logic [7:0]  s2_index;
  logic        s1_epoch;
  logic        s2_epoch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_tone <= s0_tone;
    s1_previous <= s0_previous;
    s1_index <= s0_index;
    s1_epoch <= epoch_bit;
    s2_tone <= s1_tone;
    s2_previous <= s1_previous;
    s2_index <= s1_index;
    s2_epoch <= s1_epoch;
  end

  // A rotation word takes the tone's place: W0 is multiplied by the first
  // twiddle and W1 by the second, and the two products are kept apart.
  logic [31:0] operand0;
  logic [31:0] operand1;

  assign operand0 = rotate_valid ? rotate_twiddle0 : s2_tone;
  assign operand1 = rotate_valid ? rotate_twiddle1 : s2_previous;

  // product terms: W0r*Yr, W0i*Yi, W0r*Yi, W0i*Yr, then the same for W1 and Yp
  logic signed [15:0] multiplicand [8];
  logic signed [15:0] multiplier [8];

  assign multiplicand[0] = tap_word[15:0];
  assign multiplicand[1] = tap_word[31:16];
  assign multiplicand[2] = tap_word[15:0];
  assign multiplicand[3] = tap_word[31:16];
  assign multiplicand[4] = tap_word[47:32];
  assign multiplicand[5] = tap_word[63:48];
  assign multiplicand[6] = tap_word[47:32];
  assign multiplicand[7] = tap_word[63:48];

  assign multiplier[0] = operand0[15:0];
  assign multiplier[1] = operand0[31:16];
  assign multiplier[2] = operand0[31:16];
  assign multiplier[3] = operand0[15:0];
  assign multiplier[4] = operand1[15:0];
  assign multiplier[5] = operand1[31:16];
  assign multiplier[6] = operand1[31:16];
  assign multiplier[7] = operand1[15:0];

  // Split each 16x16 product on the multiplier's bytes, because a whole
  // product does not fit one period at the slow corner.
  logic signed [23:0] partial_high [8];
  logic signed [23:0] partial_low [8];
  logic signed [31:0] high_shifted [8];
  logic signed [31:0] low_extended [8];
  logic signed [31:0] product [8];

  for (genvar term = 0; term < 8; term++) begin : g_term
    always_ff @(posedge clk) begin
      partial_high[term] <= multiplicand[term] * $signed(multiplier[term][15:8]);
      partial_low[term] <= multiplicand[term] * $signed({1'b0, multiplier[term][7:0]});
    end

    assign high_shifted[term] = {partial_high[term], 8'd0};
    assign low_extended[term] = 32'(partial_low[term]);

    always_ff @(posedge clk) begin
      product[term] <= high_shifted[term] + low_extended[term];
    end
  end

  // carry the item kind and tags along the arithmetic
  logic       s3_tone;
  logic       s4_tone;
  logic       s5_tone;
  logic       s3_rotate;
  logic       s4_rotate;
  logic       s5_rotate;
  logic [7:0] s3_index;
  logic [7:0] s4_index;
  logic [7:0] s5_index;
  logic       s3_epoch;
  logic       s4_epoch;
  logic       s5_epoch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_tone <= 1'b0;
      s4_tone <= 1'b0;
      s5_tone <= 1'b0;
      s3_rotate <= 1'b0;
      s4_rotate <= 1'b0;
      s5_rotate <= 1'b0;
    end else begin
      s3_tone <= s2_valid;
      s4_tone <= s3_tone;
      s5_tone <= s4_tone;
      s3_rotate <= rotate_valid;
      s4_rotate <= s3_rotate;
      s5_rotate <= s4_rotate;
    end
  end

  always_ff @(posedge clk) begin
    s3_index <= rotate_valid ? rotate_index : s2_index;
    s3_epoch <= s2_epoch;
    s4_index <= s3_index;
    s4_epoch <= s3_epoch;
    s5_index <= s4_index;
    s5_epoch <= s4_epoch;
  end

  // Add the pairs of each complex product. The rounding constant goes in
  // here: 2^17 once for a tone, 2^14 into each part of a rotated tap.
  logic signed [32:0] round_first;
  logic signed [32:0] round_second;
  logic signed [32:0] pair_sum [4];

  assign round_first = s4_rotate ? 33'sd16384 : 33'sd131072;
  assign round_second = s4_rotate ? 33'sd16384 : 33'sd0;

  always_ff @(posedge clk) begin
    pair_sum[0] <= product[0] - product[1] + round_first;
    pair_sum[1] <= product[2] + product[3] + round_first;
    pair_sum[2] <= product[4] - product[5] + round_second;
    pair_sum[3] <= product[6] + product[7] + round_second;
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
      rotated_valid <= s5_rotate;
    end
  end

  always_ff @(posedge clk) begin
    rotated_index <= s5_index;
    rotated_word <= {rotated_part[3], rotated_part[2], rotated_part[1], rotated_part[0]};
  end

  // output queue
  logic [35:0] queue [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [3:0]  outstanding;
  logic [3:0]  outstanding_next;

  always_ff @(posedge clk) begin
    if (s5_tone) begin
      queue[write_pointer[2:0]] <= {over_real | over_imag, s5_epoch, s5_index, result_imag, result_real};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
    end else begin
      if (s5_tone) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (leave) begin
        read_pointer <= read_pointer + 4'd1;
      end
    end
  end

  assign eq_valid = write_pointer != read_pointer;
  assign {eq_flags, eq_index, eq_data} = queue[read_pointer[2:0]];

  // Decide tone_ready a cycle ahead. Counting every tone from its transfer
  // keeps the queue from overflowing while the pipeline cannot stall.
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

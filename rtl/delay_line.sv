// Delay line and window streamer

module delay_line (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,

  input  logic        word_valid,
  input  logic [47:0] word_data,
  input  logic        window_valid,
  input  logic [9:0]  window_start,

  output logic        win_request,
  input  logic        win_grant,
  output logic [47:0] win_data,
  output logic        win_valid,
  input  logic        win_ready,
  output logic        win_last,
  output logic        win_overrun,

  output logic        buffer_full,
  output logic        overrun_event,
  output logic        window_sent
);

  localparam int BUFFER_DEPTH = 40;
  localparam int BUFFER_HIGH = 36;
  localparam int QUEUE_DEPTH = 8;
  localparam int OUTPUT_DEPTH = 4;

  // Word numbers below are absolute and count modulo 1024, four times the
  // ring, so that a word in the ring, one overwritten and one still in the
  // write buffer can be told apart.

  logic [47:0] buffer_word [BUFFER_DEPTH];
  logic [5:0]  buffer_head;
  logic [5:0]  buffer_tail;
  logic [5:0]  buffer_count;
  logic [5:0]  buffer_count_next;
  logic        buffer_empty;
  logic        buffer_at_limit;
  logic        buffer_high;
  logic [47:0] buffer_head_word;
  logic        accept;
  logic        drop;

  logic [9:0]  sram_count;
  logic [7:0]  word_base;
  logic [9:0]  destroyed_word;

  logic        sram_read;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [47:0] sram_read_data;

  logic        enqueue_a_valid;
  logic [7:0]  enqueue_a_residue;
  logic [1:0]  enqueue_a_offset;
  logic [9:0]  newest_word;
  logic        enqueue_b_valid;
  logic [9:0]  enqueue_b_first;
  logic [1:0]  enqueue_b_offset;

  logic [9:0]  queue_first [QUEUE_DEPTH];
  logic [1:0]  queue_offset [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_overrun;
  logic [3:0]  queue_count;
  logic [3:0]  queue_write_index;
  logic        queue_head_valid;
  logic [9:0]  queue_head_last;
  logic        queue_full;
  logic        queue_push;
  logic        queue_drop;
  logic        queue_lost;
  logic        queue_pop;
  logic        queue_shift;
  logic [7:0]  owed_count;
  logic        owed_valid;
  logic        owed_taken;
  logic [9:0]  head_distance;
  logic        head_ready;
  logic        window_waiting;

  logic        grant_taken;
  logic        active;
  logic [9:0]  read_word;
  logic [7:0]  reads_left;
  logic [1:0]  read_offset;
  logic        read_primer;
  logic        active_overrun;
  logic        credit;

  logic        stage1_valid;
  logic        stage1_beat;
  logic        stage1_last;
  logic        stage1_overrun;
  logic [1:0]  stage1_offset;
  logic        stage2_valid;
  logic        stage2_beat;
  logic        stage2_last;
  logic        stage2_overrun;
  logic [1:0]  stage2_offset;
  logic [47:0] read_data;
  logic [35:0] previous_word;
  logic [47:0] beat_data;

  logic [47:0] output_data [OUTPUT_DEPTH];
  logic [OUTPUT_DEPTH-1:0] output_last;
  logic [OUTPUT_DEPTH-1:0] output_overrun;
  logic [2:0]  output_count;
  logic [2:0]  output_write_index;
  logic        output_pop;
  logic        output_push;

  // write buffer
  assign accept = word_valid & ~clear & ~buffer_at_limit;
  assign drop = word_valid & ~clear & buffer_at_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < BUFFER_DEPTH; i++) begin
        buffer_word[i] <= '0;
      end
    end else if (accept) begin
      buffer_word[buffer_tail] <= word_data;
    end
  end

  always_comb begin
    buffer_head_word = '0;
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      if (buffer_head == 6'(i)) begin
        buffer_head_word = buffer_word[i];
      end
    end
  end

  assign buffer_count_next = buffer_count + {5'd0, accept} - {5'd0, sram_write};

  // keep the buffer flags in registers, off the path to the SRAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_head <= '0;
      buffer_tail <= '0;
      buffer_count <= '0;
      buffer_empty <= 1'b1;
      buffer_high <= 1'b0;
      buffer_at_limit <= 1'b0;
      sram_count <= '0;
      word_base <= '0;
    end else if (clear) begin
      buffer_head <= '0;
      buffer_tail <= '0;
      buffer_count <= '0;
      buffer_empty <= 1'b1;
      buffer_high <= 1'b0;
      buffer_at_limit <= 1'b0;
      word_base <= sram_count[7:0];
    end else begin
      buffer_count <= buffer_count_next;
      buffer_empty <= (buffer_count_next == 6'd0);
      buffer_high <= (buffer_count_next >= 6'(BUFFER_HIGH));
      buffer_at_limit <= (buffer_count_next == 6'(BUFFER_DEPTH));
      if (accept) begin
        buffer_tail <= (buffer_tail == 6'(BUFFER_DEPTH - 1)) ? 6'd0 : buffer_tail + 6'd1;
      end
      if (sram_write) begin
        sram_count <= sram_count + 10'd1;
        buffer_head <= (buffer_head == 6'(BUFFER_DEPTH - 1)) ? 6'd0 : buffer_head + 6'd1;
      end
    end
  end

  // SRAM port, a cycle without a read goes to a write. Reads wait while the
  // write buffer is nearly full, because a grant can follow a window's last
  // read at once and two windows read back to back would fill the buffer.
  assign sram_read = active & credit & ~buffer_high;
  assign sram_write = ~sram_read & ~buffer_empty & ~clear;
  assign sram_address = sram_read ? read_word[7:0] : sram_count[7:0];
  assign destroyed_word = {sram_count[9:8] - 2'd1, sram_count[7:0]};

  sram_1p_256x48 u_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (sram_read | sram_write),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (buffer_head_word),
    .read_data  (sram_read_data)
  );

  // Locate a window in absolute words. Its first word is the latest one
  // accepted with the matching ring address, because the window is announced
  // within a few words of its last sample. The newest word is the words
  // written plus those still in the buffer, taken a cycle after the
  // announcement. A word accepted in that cycle cannot change the result,
  // since the window's first word lies far less than 255 words back.
  assign newest_word = sram_count + {4'd0, buffer_count} - 10'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enqueue_a_valid <= 1'b0;
      enqueue_a_residue <= '0;
      enqueue_a_offset <= '0;
      enqueue_b_valid <= 1'b0;
      enqueue_b_first <= '0;
      enqueue_b_offset <= '0;
    end else begin
      enqueue_a_valid <= window_valid & ~clear;
      enqueue_a_residue <= word_base + window_start[9:2];
      enqueue_a_offset <= window_start[1:0];
      enqueue_b_valid <= enqueue_a_valid & ~clear;
      enqueue_b_offset <= enqueue_a_offset;
      enqueue_b_first[7:0] <= enqueue_a_residue;
      if (enqueue_a_residue > newest_word[7:0]) begin
        enqueue_b_first[9:8] <= newest_word[9:8] - 2'd1;
      end else begin
        enqueue_b_first[9:8] <= newest_word[9:8];
      end
    end
  end

  // Window queue, head in entry 0. A full queue spans eight symbols, far more
  // than the ring, so a new window pushes the oldest one out of a full queue
  // and that window is owed as an overrun window, sent ahead of the head. With
  // the owed count at its limit the oldest window is lost instead.
  assign queue_head_valid = (queue_count != 4'd0);
  assign queue_head_last = queue_first[0] + 10'd127 + {9'd0, queue_offset[0] != 2'd0};
  assign queue_full = (queue_count == 4'(QUEUE_DEPTH));
  assign grant_taken = win_grant & ~active;
  assign owed_valid = (owed_count != 8'd0);
  assign owed_taken = grant_taken & owed_valid;
  assign queue_pop = grant_taken & ~owed_valid & queue_head_valid;
  assign queue_push = enqueue_b_valid & ~clear;
  assign queue_drop = queue_push & queue_full & ~queue_pop;
  assign queue_shift = queue_pop | queue_drop;
  assign queue_lost = queue_drop & (owed_count == 8'd255) & ~owed_taken;
  assign queue_write_index = queue_count - {3'd0, queue_shift};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_overrun <= '0;
      queue_count <= '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_first[i] <= '0;
        queue_offset[i] <= '0;
      end
    end else if (clear) begin
      queue_overrun <= '0;
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + {3'd0, queue_push} - {3'd0, queue_shift};
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (queue_push & (queue_write_index == 4'(i))) begin
          queue_first[i] <= enqueue_b_first;
          queue_offset[i] <= enqueue_b_offset;
          queue_overrun[i] <= 1'b0;
        end else if (queue_shift & (i < QUEUE_DEPTH - 1)) begin
          queue_first[i] <= queue_first[i+1];
          queue_offset[i] <= queue_offset[i+1];
          queue_overrun[i] <= queue_overrun[i+1] | (sram_write & (queue_first[i+1] == destroyed_word));
        end else if (queue_shift) begin
          queue_overrun[i] <= 1'b0;
        end else begin
          queue_overrun[i] <= queue_overrun[i] | (sram_write & (queue_first[i] == destroyed_word));
        end
      end
    end
  end

  // count owed windows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed_count <= '0;
    end else if (clear) begin
      owed_count <= '0;
    end else begin
      owed_count <= owed_count + {7'd0, queue_drop & ~queue_lost} - {7'd0, owed_taken};
    end
  end

  // request while a window is owed or the head window is wholly in the SRAM
  assign head_distance = sram_count - 10'd1 - queue_head_last;
  assign head_ready = owed_valid | (queue_head_valid & ((head_distance < 10'd512) | queue_overrun[0]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_waiting <= 1'b0;
    end else begin
      window_waiting <= head_ready & ~active & ~grant_taken & ~clear;
    end
  end

  // Drop the request in the cycle of a clear, which empties the queue, or the
  // arbiter grants on it a cycle later and finds no window. The clear comes
  // from a register of the framer, so the gate adds little to the output path.
  assign win_request = window_waiting & ~clear;

  // Read the granted window, one read more than beats when unaligned. An owed
  // window, and a grant that finds no window, still get 128 beats, marked as
  // overrun, so that the FFT never waits.
  assign credit = ({1'b0, output_count} + {3'd0, stage1_beat} + {3'd0, stage2_beat}) < 4'(OUTPUT_DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      read_word <= '0;
      reads_left <= '0;
      read_offset <= '0;
      read_primer <= 1'b0;
      active_overrun <= 1'b0;
    end else if (grant_taken) begin
      active <= 1'b1;
      read_word <= queue_first[0];
      read_offset <= queue_offset[0];
      read_primer <= (queue_offset[0] != 2'd0);
      reads_left <= (queue_offset[0] != 2'd0) ? 8'd128 : 8'd127;
      active_overrun <= owed_valid | ~queue_head_valid | queue_overrun[0] | (sram_write & (queue_first[0] == destroyed_word));
    end else if (sram_read) begin
      read_word <= read_word + 10'd1;
      reads_left <= reads_left - 8'd1;
      read_primer <= 1'b0;
      if (reads_left == 8'd0) begin
        active <= 1'b0;
      end
    end else if (sram_write & (read_word == destroyed_word)) begin
      active_overrun <= 1'b1;
    end
  end

  // read pipeline, SRAM data registered straight from the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_beat <= 1'b0;
      stage1_last <= 1'b0;
      stage1_overrun <= 1'b0;
      stage1_offset <= '0;
      stage2_valid <= 1'b0;
      stage2_beat <= 1'b0;
      stage2_last <= 1'b0;
      stage2_overrun <= 1'b0;
      stage2_offset <= '0;
      read_data <= '0;
      previous_word <= '0;
    end else begin
      stage1_valid <= sram_read;
      stage1_beat <= sram_read & ~read_primer;
      stage1_last <= sram_read & (reads_left == 8'd0);
      stage1_overrun <= active_overrun;
      stage1_offset <= read_offset;
      stage2_valid <= stage1_valid;
      stage2_beat <= stage1_beat;
      stage2_last <= stage1_last;
      stage2_overrun <= stage1_overrun;
      stage2_offset <= stage1_offset;
      read_data <= sram_read_data;
      if (stage2_valid) begin
        previous_word <= read_data[47:12];
      end
    end
  end

  // realign four samples from two words
  always_comb begin
    case (stage2_offset)
      2'd1: beat_data = {read_data[11:0], previous_word[35:0]};
      2'd2: beat_data = {read_data[23:0], previous_word[35:12]};
      2'd3: beat_data = {read_data[35:0], previous_word[35:24]};
      default: beat_data = read_data;
    endcase
  end

  // output buffer, head in entry 0
  assign output_push = stage2_beat;
  assign output_pop = win_valid & win_ready;
  assign output_write_index = output_count - {2'd0, output_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_count <= '0;
      output_last <= '0;
      output_overrun <= '0;
      for (int i = 0; i < OUTPUT_DEPTH; i++) begin
        output_data[i] <= '0;
      end
    end else begin
      output_count <= output_count + {2'd0, output_push} - {2'd0, output_pop};
      for (int i = 0; i < OUTPUT_DEPTH; i++) begin
        if (output_push & (output_write_index == 3'(i))) begin
          output_data[i] <= beat_data;
          output_last[i] <= stage2_last;
          output_overrun[i] <= stage2_last & stage2_overrun;
        end else if (output_pop & (i < OUTPUT_DEPTH - 1)) begin
          output_data[i] <= output_data[i+1];
          output_last[i] <= output_last[i+1];
          output_overrun[i] <= output_overrun[i+1];
        end
      end
    end
  end

  assign win_valid = (output_count != 3'd0);
  assign win_data = output_data[0];
  assign win_last = output_last[0];
  assign win_overrun = output_overrun[0];

  // events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_full <= 1'b0;
      overrun_event <= 1'b0;
      window_sent <= 1'b0;
    end else begin
      buffer_full <= drop;
      overrun_event <= (output_pop & output_last[0] & output_overrun[0]) | queue_lost;
      window_sent <= output_pop & output_last[0] & ~output_overrun[0];
    end
  end

endmodule

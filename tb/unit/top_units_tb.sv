// Top units testbench

`timescale 1ns / 1ps

module lane_standin #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  output logic        win_request,
  input  logic        win_grant,
  output logic [47:0] win_data,
  output logic        win_valid,
  input  logic        win_ready,
  output logic        win_last,
  output logic        win_overrun,

  input  logic [31:0] tone_data,
  input  logic [7:0]  tone_index,
  input  logic        tone_valid,
  output logic        tone_ready,

  output logic [25:0] eq_data,
  output logic [7:0]  eq_index,
  output logic [1:0]  eq_flags,
  output logic        eq_valid,
  input  logic        eq_ready,

  input  logic        cfg_lane_en,
  output logic        cfg_alive,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic        cfg_tap,
  input  logic [7:0]  cfg_addr,
  input  logic [7:0]  cfg_epoch,
  input  logic [63:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [7:0]  cfg_error,
  output logic [63:0] cfg_rdata,
  output logic        cfg_event,
  output logic [31:0] cfg_status
);

  localparam int EQ_LATENCY = 3;

  int failed = 0;

  // lane reset follows the enable
  logic [2:0] alive_shift;
  logic       lane_rst_n;

  assign lane_rst_n = rst_n & cfg_lane_en;

  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      alive_shift <= '0;
    end else begin
      alive_shift <= {alive_shift[1:0], 1'b1};
    end
  end

  assign cfg_alive = alive_shift[2];

  // check that the top holds the reset for four running edges after the enable
  int reset_edges = 0;

  always @(posedge clk) begin
    if (!cfg_lane_en) begin
      reset_edges <= 0;
      if (rst_n) begin
        $error("lane %0d: reset released while the lane is disabled", INDEX);
        failed++;
      end
    end else if (!rst_n) begin
      reset_edges <= reset_edges + 1;
    end else if (reset_edges < 4) begin
      $error("lane %0d: reset released after %0d edges of the running clock", INDEX, reset_edges);
      failed++;
      reset_edges <= 4;
    end
  end

  // windows waiting to be sent
  bit       overrun_queue[$];
  int       window_sequence = 0;
  bit       sending = 0;
  int       beat = 0;
  bit       sending_overrun = 0;
  int       sending_id = 0;
  int       sent_ids[$];
  bit       sent_overrun[$];

  task automatic make_window(bit overrun);
    overrun_queue.push_back(overrun);
  endtask

  assign win_request = cfg_alive && overrun_queue.size() > 0 && !sending;
  assign win_last = sending && beat == 127;
  assign win_overrun = win_last && sending_overrun;
  assign win_data = {2'(INDEX), 10'(sending_id), 7'(beat), 29'(sending_id * 977 + beat * 31)};

  always @(posedge clk) begin
    if (!lane_rst_n) begin
      sending <= 0;
      win_valid <= 0;
    end else if (win_grant) begin
      if (sending || overrun_queue.size() == 0) begin
        $error("lane %0d: grant with no window waiting", INDEX);
        failed++;
      end
      sending <= 1;
      beat <= 0;
      sending_overrun <= overrun_queue.pop_front();
      sending_id <= window_sequence * 4 + INDEX;
      window_sequence <= window_sequence + 1;
      win_valid <= ($urandom_range(3) != 0);
    end else if (sending) begin
      if (win_valid && win_ready) begin
        if (beat == 127) begin
          sending <= 0;
          win_valid <= 0;
          sent_ids.push_back(sending_id);
          sent_overrun.push_back(sending_overrun);
        end else begin
          beat <= beat + 1;
          win_valid <= ($urandom_range(4) != 0);
        end
      end else if (!win_valid) begin
        win_valid <= ($urandom_range(2) != 0);
      end
    end
  end

  // check tones arrive in natural order and send them through a fixed delay
  int    tone_expect = 0;
  int    symbol_id = -1;
  int    delivered_ids[$];
  int    eq_time[$];
  logic [31:0] eq_word[$];
  int    cycle = 0;
  bit    ready_draw = 0;
  bit    hold_tones = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    ready_draw <= ($urandom_range(5) != 0);
  end

  assign tone_ready = cfg_alive && ready_draw && !hold_tones && eq_word.size() < 6;

  always @(posedge clk) begin
    if (tone_valid && tone_ready) begin
      if (tone_data[31:28] != 4'hA || int'(tone_data[27:26]) != INDEX) begin
        $error("lane %0d: tone %h is not this lane's", INDEX, tone_data);
        failed++;
      end
      if (int'(tone_index) != tone_expect || int'(tone_data[15:8]) != tone_expect) begin
        $error("lane %0d: tone %0d arrived with index %0d and data k %0d", INDEX, tone_expect, tone_index, tone_data[15:8]);
        failed++;
      end
      if (tone_data[7:0] != (tone_data[15:8] ^ tone_data[23:16])) begin
        $error("lane %0d: tone data %h corrupted", INDEX, tone_data);
        failed++;
      end
      if (tone_expect == 0) begin
        symbol_id = int'(tone_data[25:16]);
        delivered_ids.push_back(symbol_id);
      end else if (int'(tone_data[25:16]) != symbol_id) begin
        $error("lane %0d: tone %0d of window %0d inside window %0d", INDEX, tone_expect, tone_data[25:16], symbol_id);
        failed++;
      end
      tone_expect = (tone_expect + 1) % 256;
      eq_word.push_back(tone_data);
      eq_time.push_back(cycle + EQ_LATENCY);
    end
    if (eq_valid && eq_ready) begin
      void'(eq_word.pop_front());
      void'(eq_time.pop_front());
    end
  end

  // equalized tone is the tone's low bits, flags from the window and tone number
  always_comb begin
    eq_valid = cfg_alive && eq_word.size() > 0 && eq_time[0] <= cycle;
    eq_data = eq_word.size() > 0 ? eq_word[0][25:0] : '0;
    eq_index = eq_word.size() > 0 ? eq_word[0][15:8] : '0;
    eq_flags = eq_word.size() > 0 ? {eq_word[0][15:8] == 8'd77, eq_word[0][16]} : '0;
  end

  // check the lane is stopped only with its symbol finished
  always @(negedge cfg_lane_en) begin
    if (rst_n && (tone_expect != 0 || eq_word.size() != 0)) begin
      $error("lane %0d: stopped at tone %0d with %0d tones in the equalizer", INDEX, tone_expect, eq_word.size());
      failed++;
    end
  end

  // registers and taps
  logic [31:0] registers [9];
  logic [63:0] taps [256];
  int          answer_wait = 0;

  task automatic raise_event(logic [31:0] status);
    @(posedge clk);
    cfg_event <= 1'b1;
    cfg_status <= status;
    @(posedge clk);
    cfg_event <= 1'b0;
  endtask

  initial begin
    cfg_event = 1'b0;
    cfg_status = '0;
    cfg_ack = 1'b0;
    cfg_error = '0;
    cfg_rdata = '0;
    win_valid = 1'b0;
    for (int i = 0; i < 9; i++) begin
      registers[i] = 32'h100 + i;
    end
  end

  always @(posedge clk) begin
    cfg_ack <= 1'b0;
    if (cfg_req) begin
      // skip the first edge, as at the block's ports
      if (!cfg_alive && cycle > 0) begin
        $error("lane %0d: access while in reset", INDEX);
        failed++;
      end
      answer_wait <= 2;
    end
    if (answer_wait == 1) begin
      cfg_ack <= 1'b1;
      cfg_error <= 8'h00;
      cfg_rdata <= '0;
      if (cfg_tap && cfg_write && cfg_epoch != 8'd0) begin
        cfg_error <= 8'h02;
      end else if (cfg_tap && cfg_write) begin
        taps[cfg_addr] <= cfg_wdata;
      end else if (cfg_tap) begin
        cfg_rdata <= taps[cfg_addr];
      end else if (cfg_addr > 8'd8 || (cfg_write && (cfg_addr == 8'd5 || cfg_addr == 8'd7 || cfg_addr == 8'd8))) begin
        cfg_error <= 8'h01;
      end else if (cfg_write) begin
        registers[cfg_addr[3:0]] <= cfg_wdata[31:0];
      end else begin
        cfg_rdata <= {32'd0, registers[cfg_addr[3:0]]};
      end
    end
    if (answer_wait > 0) begin
      answer_wait <= answer_wait - 1;
    end
  end

endmodule


module top_units_tb;

  localparam int FFT_LATENCY = 150;

  logic clk = 1'b0;
  logic rst_core_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic core_rst_n;
  int   cycle = 0;
  int   failed = 0;

  always #3.75 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ports of the block
  logic [47:0] fft_smp_data;
  logic        fft_smp_valid;
  logic        fft_smp_ready = 1'b0;
  logic [63:0] fft_tone_data = '0;
  logic        fft_tone_valid = 1'b0;
  logic        fft_tone_ready;
  logic [63:0] dmp_data;
  logic        dmp_valid;
  logic        dmp_ready = 1'b0;
  logic [31:0] pkt_in_data = '0;
  logic        pkt_in_valid = 1'b0;
  logic        pkt_in_ready;
  logic [31:0] pkt_out_data;
  logic        pkt_out_valid;
  logic        pkt_out_ready = 1'b0;

  // lane buses
  logic [3:0]       win_request;
  logic [3:0]       win_grant;
  logic [3:0][47:0] win_data;
  logic [3:0]       win_valid;
  logic [3:0]       win_ready;
  logic [3:0]       win_last;
  logic [3:0]       win_overrun;
  logic [3:0][31:0] tone_data;
  logic [3:0][7:0]  tone_index;
  logic [3:0]       tone_valid;
  logic [3:0]       tone_ready;
  logic [3:0][25:0] eq_data;
  logic [3:0][7:0]  eq_index;
  logic [3:0][1:0]  eq_flags;
  logic [3:0]       eq_valid;
  logic [3:0]       eq_ready;
  logic [3:0]       cfg_lane_en;
  logic [3:0]       lane_reset_n;
  logic [3:0]       cfg_alive;
  logic [3:0]       cfg_req;
  logic             cfg_write;
  logic             cfg_tap;
  logic [7:0]       cfg_addr;
  logic [7:0]       cfg_epoch;
  logic [63:0]      cfg_wdata;
  logic [3:0]       cfg_ack;
  logic [3:0][7:0]  cfg_error;
  logic [3:0][63:0] cfg_rdata;
  logic [3:0]       cfg_event;
  logic [3:0][31:0] cfg_status;

  logic [3:0]  lane_active;
  logic [3:0]  lane_busy;
  logic [31:0] dropped;
  logic [3:0]  reorder_free;
  logic [3:0]  reorder_empty;
  logic [3:0]  merge_idle;
  logic [3:0]  tone_write;
  logic [6:0]  tone_beat;
  logic [63:0] tone_pair;

  // units wired as in the top
  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  fft_arbiter u_fft_arbiter (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .lane_active    (lane_active),
    .reorder_free   (reorder_free),
    .lane_busy      (lane_busy),
    .dropped        (dropped),
    .win_request    (win_request),
    .win_grant      (win_grant),
    .win_data       (win_data),
    .win_valid      (win_valid),
    .win_ready      (win_ready),
    .win_last       (win_last),
    .win_overrun    (win_overrun),
    .fft_smp_data   (fft_smp_data),
    .fft_smp_valid  (fft_smp_valid),
    .fft_smp_ready  (fft_smp_ready),
    .fft_tone_data  (fft_tone_data),
    .fft_tone_valid (fft_tone_valid),
    .fft_tone_ready (fft_tone_ready),
    .tone_write     (tone_write),
    .tone_beat      (tone_beat),
    .tone_pair      (tone_pair)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    tone_reorder u_reorder (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .expect_tones (lane_busy[lane]),
      .write_valid  (tone_write[lane]),
      .write_beat   (tone_beat),
      .write_pair   (tone_pair),
      .half_free    (reorder_free[lane]),
      .empty        (reorder_empty[lane]),
      .tone_data    (tone_data[lane]),
      .tone_index   (tone_index[lane]),
      .tone_valid   (tone_valid[lane]),
      .tone_ready   (tone_ready[lane])
    );

    lane_standin #(.INDEX(lane)) u_lane (
      .clk         (clk),
      .rst_n       (rst_core_n & lane_reset_n[lane]),
      .win_request (win_request[lane]),
      .win_grant   (win_grant[lane]),
      .win_data    (win_data[lane]),
      .win_valid   (win_valid[lane]),
      .win_ready   (win_ready[lane]),
      .win_last    (win_last[lane]),
      .win_overrun (win_overrun[lane]),
      .tone_data   (tone_data[lane]),
      .tone_index  (tone_index[lane]),
      .tone_valid  (tone_valid[lane]),
      .tone_ready  (tone_ready[lane]),
      .eq_data     (eq_data[lane]),
      .eq_index    (eq_index[lane]),
      .eq_flags    (eq_flags[lane]),
      .eq_valid    (eq_valid[lane]),
      .eq_ready    (eq_ready[lane]),
      .cfg_lane_en (cfg_lane_en[lane]),
      .cfg_alive   (cfg_alive[lane]),
      .cfg_req     (cfg_req[lane]),
      .cfg_write   (cfg_write),
      .cfg_tap     (cfg_tap),
      .cfg_addr    (cfg_addr),
      .cfg_epoch   (cfg_epoch),
      .cfg_wdata   (cfg_wdata),
      .cfg_ack     (cfg_ack[lane]),
      .cfg_error   (cfg_error[lane]),
      .cfg_rdata   (cfg_rdata[lane]),
      .cfg_event   (cfg_event[lane]),
      .cfg_status  (cfg_status[lane])
    );
  end

  tone_merge u_tone_merge (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .eq_data   (eq_data),
    .eq_index  (eq_index),
    .eq_flags  (eq_flags),
    .eq_valid  (eq_valid & lane_reset_n),
    .eq_ready  (eq_ready),
    .tone_sent (tone_valid & tone_ready),
    .lane_idle (merge_idle),
    .dmp_data  (dmp_data),
    .dmp_valid (dmp_valid),
    .dmp_ready (dmp_ready)
  );

  pkt_decoder u_pkt_decoder (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .pkt_in_data   (pkt_in_data),
    .pkt_in_valid  (pkt_in_valid),
    .pkt_in_ready  (pkt_in_ready),
    .pkt_out_data  (pkt_out_data),
    .pkt_out_valid (pkt_out_valid),
    .pkt_out_ready (pkt_out_ready),
    .lane_clock_en (cfg_lane_en),
    .lane_reset_n  (lane_reset_n),
    .lane_active   (lane_active),
    .lane_alive    (cfg_alive),
    .lane_drained  (~lane_busy & reorder_empty & merge_idle),
    .dropped       (dropped),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_tap       (cfg_tap),
    .cfg_addr      (cfg_addr),
    .cfg_epoch     (cfg_epoch),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_error     (cfg_error),
    .cfg_rdata     (cfg_rdata),
    .cfg_event     (cfg_event),
    .cfg_status    (cfg_status)
  );

  // Assert the resets by an edge after time 0, so that every asynchronous
  // reset acts before the first clock edge whatever the start state.
  initial begin
    #1;
    rst_core_n = 1'b0;
  end

  function automatic logic [7:0] bitrev(logic [7:0] m);
    logic [7:0] r;
    for (int i = 0; i < 8; i++) begin
      r[i] = m[7 - i];
    end
    return r;
  endfunction

  // tone k of window id, with a check byte
  function automatic logic [31:0] tone_word(int id, int k);
    return {4'hA, 2'(id % 4), 10'(id), 8'(k), 8'(k) ^ 8'(id)};
  endfunction

  // Check that ports refuse transfers in reset. The first edge is skipped,
  // because a reset synchronizer that starts low gives the units behind it no
  // reset edge, so their flops take the reset only at that clock edge.
  int since_reset = 0;

  always @(posedge clk) begin
    since_reset <= rst_core_n ? since_reset + 1 : 0;
    if (cycle > 0 && since_reset < 2 && (pkt_in_ready || fft_tone_ready || fft_smp_valid || dmp_valid || pkt_out_valid)) begin
      $error("a port is open %0d cycles after reset: pkt_in_ready %b fft_tone_ready %b fft_smp_valid %b dmp_valid %b pkt_out_valid %b", since_reset, pkt_in_ready, fft_tone_ready, fft_smp_valid, dmp_valid, pkt_out_valid);
      failed++;
    end
  end

  // FFT: take whole windows, then return their tones after a delay
  bit   fft_drops = 1;
  int   fft_beat = 0;
  int   fft_id = -1;
  int   fft_order[$];
  int   fft_ready_at[$];
  int   fft_pending[$];
  int   tone_beat_out = 0;
  int   tone_window = -1;
  bit   corrupt_tone = 0;
  bit   hold_last_beat = 0;

  always @(posedge clk) begin
    fft_smp_ready <= fft_drops ? ($urandom_range(4) != 0) : 1'b1;
    if (fft_smp_valid && fft_smp_ready) begin
      if (int'(fft_smp_data[35:29]) != fft_beat) begin
        $error("FFT: beat %0d arrived as beat %0d", fft_beat, fft_smp_data[35:29]);
        failed++;
      end
      if (fft_beat == 0) begin
        fft_id = int'(fft_smp_data[45:36]);
        fft_order.push_back(fft_id);
      end else if (int'(fft_smp_data[45:36]) != fft_id || fft_smp_data[28:0] != 29'(fft_id * 977 + fft_beat * 31)) begin
        $error("FFT: beat %0d of window %0d holds %h", fft_beat, fft_id, fft_smp_data);
        failed++;
      end
      if (int'(fft_smp_data[47:46]) != fft_id % 4) begin
        $error("FFT: window %0d sent by lane %0d", fft_id, fft_smp_data[47:46]);
        failed++;
      end
      if (fft_beat == 127) begin
        fft_pending.push_back(fft_id);
        fft_ready_at.push_back(cycle + FFT_LATENCY);
      end
      fft_beat <= (fft_beat + 1) % 128;
    end
  end

  always @(posedge clk) begin
    logic [63:0] pair;
    bit taken;
    taken = fft_tone_valid && fft_tone_ready;
    if (taken) begin
      tone_beat_out = tone_beat_out + 1;
      if (tone_beat_out == 128) begin
        tone_beat_out = 0;
        tone_window = -1;
      end
    end
    if (tone_window < 0 && fft_pending.size() > 0 && fft_ready_at[0] <= cycle) begin
      tone_window = fft_pending.pop_front();
      void'(fft_ready_at.pop_front());
    end
    if (tone_window < 0) begin
      fft_tone_valid <= 1'b0;
    end else if (taken || !fft_tone_valid) begin
      pair = {tone_word(tone_window, int'(bitrev(8'(2 * tone_beat_out + 1)))),
              tone_word(tone_window, int'(bitrev(8'(2 * tone_beat_out))))};
      if (corrupt_tone && tone_window == 5 && tone_beat_out == 3) begin
        pair[5] = ~pair[5];
      end
      fft_tone_valid <= ($urandom_range(5) != 0)
                        && !(hold_last_beat && tone_beat_out == 127 && !(fft_pending.size() > 0 && fft_ready_at[0] <= cycle));
      fft_tone_data <= pair;
    end
  end

  // demapper: decode every beat against the tones of its window
  int dmp_pair [4];
  int dmp_window [4];
  int dmp_beats [4];
  int dmp_last_lane = -1;

  initial begin
    for (int i = 0; i < 4; i++) begin
      dmp_pair[i] = 0;
      dmp_window[i] = -1;
      dmp_beats[i] = 0;
    end
  end

  always @(posedge clk) begin
    int lane;
    int pair;
    logic [31:0] even;
    logic [31:0] odd;
    dmp_ready <= ($urandom_range(7) != 0);
    if (dmp_valid && dmp_ready) begin
      lane = int'(dmp_data[63:62]);
      pair = int'(dmp_data[61:55]);
      if (pair == 0) begin
        dmp_window[lane] = int'(dmp_data[25:16]);
      end
      even = tone_word(dmp_window[lane], 2 * pair);
      odd = tone_word(dmp_window[lane], 2 * pair + 1);
      if (pair != dmp_pair[lane] || dmp_data[54] != (pair == 0)) begin
        $error("merge: lane %0d sent pair %0d (first %b) where pair %0d was due", lane, pair, dmp_data[54], dmp_pair[lane]);
        failed++;
      end
      if (dmp_data[25:0] != even[25:0] || dmp_data[51:26] != odd[25:0]) begin
        $error("merge: lane %0d pair %0d of window %0d holds %h", lane, pair, dmp_window[lane], dmp_data);
        failed++;
      end
      if (dmp_data[52] != even[16] || dmp_data[53] != (pair == 38)) begin
        $error("merge: lane %0d pair %0d flags %b", lane, pair, dmp_data[53:52]);
        failed++;
      end
      if (dmp_window[lane] % 4 != lane) begin
        $error("merge: window %0d tagged as lane %0d", dmp_window[lane], lane);
        failed++;
      end
      dmp_pair[lane] = (pair + 1) % 128;
      dmp_beats[lane] = dmp_beats[lane] + 1;
    end
  end

  // host: send requests and split the output into responses and status packets
  logic [31:0] out_words[$];
  logic [31:0] status_seen[$];
  bit          host_hold = 0;

  always @(posedge clk) begin
    pkt_out_ready <= !host_hold && ($urandom_range(3) != 0);
    if (pkt_out_valid && pkt_out_ready) begin
      out_words.push_back(pkt_out_data);
    end
  end

  task automatic send_word(logic [31:0] word);
    pkt_in_data <= word;
    pkt_in_valid <= 1'b1;
    do begin
      @(posedge clk);
    end while (!pkt_in_ready);
    pkt_in_valid <= 1'b0;
  endtask

  task automatic next_word(output logic [31:0] word);
    int waited = 0;
    while (out_words.size() == 0) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        $fatal(1, "host: no response word after 2000 cycles");
      end
    end
    word = out_words.pop_front();
  endtask

  task automatic read_response(input int length, output logic [31:0] header, output logic [31:0] word0, output logic [31:0] word1);
    logic [31:0] status;
    word0 = '0;
    word1 = '0;
    next_word(header);
    while (header[31:28] == 4'hC) begin
      next_word(status);
      status_seen.push_back(status);
      if (header[7:0] != status[31:24] || header[27:26] != 2'(status[1:0])) begin
        $error("host: status header %h does not match its word %h", header, status);
        failed++;
      end
      next_word(header);
    end
    if (header[31:28] == 4'h9 && length > 0) begin
      next_word(word0);
    end
    if (header[31:28] == 4'h9 && length > 1) begin
      next_word(word1);
    end
  endtask

  task automatic request(string name, logic [3:0] op, int lane, bit top, int address, int epoch,
                         logic [31:0] payload0, logic [31:0] payload1,
                         logic [3:0] code, logic [7:0] error_code, logic [31:0] expect0, logic [31:0] expect1);
    logic [31:0] header;
    logic [31:0] word0;
    logic [31:0] word1;
    int length;
    send_word({op, 2'(lane), top, 9'd0, 8'(address), 8'(epoch)});
    if (op == 4'h1) begin
      send_word(payload0);
    end
    if (op == 4'h3) begin
      send_word(payload0);
      send_word(payload1);
    end
    length = (op == 4'h4) ? 2 : 1;
    read_response(length, header, word0, word1);
    $display("[%0d] %s: response %h %h %h", cycle, name, header, word0, word1);
    if (header[31:28] != code || header[27:26] != 2'(lane) || header[25] != top || header[15:8] != 8'(address)
        || (code == 4'hA && header[7:0] != error_code)) begin
      $error("%s: response header %h, expected code %h error %h", name, header, code, error_code);
      failed++;
    end
    if (code == 4'h9 && (word0 != expect0 || (length == 2 && word1 != expect1))) begin
      $error("%s: read %h %h, expected %h %h", name, word0, word1, expect0, expect1);
      failed++;
    end
  endtask

  // copies of the stand-ins' records, with the windows the bench expects dropped
  int g_lane_sent [4][$];
  bit g_lane_overrun [4][$];
  bit g_lane_dropped [4][$];
  int g_lane_delivered [4][$];

  // checks for a whole run
  task automatic wait_quiet(int limit);
    int waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        $fatal(1, "traffic did not drain");
      end
    end while (win_request != 0 || lane_busy != 0 || reorder_empty != 4'hF || merge_idle != 4'hF || dmp_valid || fft_pending.size() != 0 || tone_window >= 0);
  endtask

  task automatic check_windows(string phase);
    for (int lane = 0; lane < 4; lane++) begin
      int kept[$];
      kept = {};
      foreach (g_lane_sent[lane][i]) begin
        if (!g_lane_overrun[lane][i] && !g_lane_dropped[lane][i]) begin
          kept.push_back(g_lane_sent[lane][i]);
        end
      end
      if (kept != g_lane_delivered[lane]) begin
        $error("%s: lane %0d got windows %p, expected %p", phase, lane, g_lane_delivered[lane], kept);
        failed++;
      end
    end
  endtask

  task automatic collect();
    g_lane_sent[0] = g_lane[0].u_lane.sent_ids;
    g_lane_sent[1] = g_lane[1].u_lane.sent_ids;
    g_lane_sent[2] = g_lane[2].u_lane.sent_ids;
    g_lane_sent[3] = g_lane[3].u_lane.sent_ids;
    g_lane_overrun[0] = g_lane[0].u_lane.sent_overrun;
    g_lane_overrun[1] = g_lane[1].u_lane.sent_overrun;
    g_lane_overrun[2] = g_lane[2].u_lane.sent_overrun;
    g_lane_overrun[3] = g_lane[3].u_lane.sent_overrun;
    g_lane_delivered[0] = g_lane[0].u_lane.delivered_ids;
    g_lane_delivered[1] = g_lane[1].u_lane.delivered_ids;
    g_lane_delivered[2] = g_lane[2].u_lane.delivered_ids;
    g_lane_delivered[3] = g_lane[3].u_lane.delivered_ids;
    for (int lane = 0; lane < 4; lane++) begin
      while (g_lane_dropped[lane].size() < g_lane_sent[lane].size()) begin
        g_lane_dropped[lane].push_back(1'b0);
      end
    end
  endtask

  int expected_order[$];
  logic [31:0] expected_status[$];

  task automatic make_window(int lane, bit overrun);
    case (lane)
      0: g_lane[0].u_lane.make_window(overrun);
      1: g_lane[1].u_lane.make_window(overrun);
      2: g_lane[2].u_lane.make_window(overrun);
      default: g_lane[3].u_lane.make_window(overrun);
    endcase
  endtask
  logic [31:0] header;
  int          third_window;
  logic [31:0] word0;
  logic [31:0] word1;

  initial begin
    if ($test$plusargs("corrupt_tone")) begin
      corrupt_tone = 1;
    end

    // reset
    $display("[%0d] reset", cycle);
    repeat (20) @(posedge clk);
    rst_core_n <= 1'b1;
    repeat (5) @(posedge clk);

    // top registers and closed lanes
    $display("[%0d] packets: top registers and closed lanes", cycle);
    request("read ID", 4'h2, 0, 1, 0, 0, 0, 0, 4'h9, 0, 32'h5354_0102, 0);
    request("read LANE_EN", 4'h2, 3, 1, 1, 0, 0, 0, 4'h9, 0, 32'h0, 0);
    request("write ID", 4'h1, 0, 1, 0, 0, 32'h1, 0, 4'hA, 8'h01, 0, 0);
    request("read top 0x09", 4'h2, 0, 1, 9, 0, 0, 0, 4'hA, 8'h01, 0, 0);
    request("top tap read", 4'h4, 0, 1, 3, 0, 0, 0, 4'hA, 8'h01, 0, 0);
    request("unknown operation", 4'h7, 1, 0, 2, 0, 0, 0, 4'hA, 8'h01, 0, 0);
    request("read disabled lane", 4'h2, 2, 0, 1, 0, 0, 0, 4'hA, 8'h04, 0, 0);
    request("tap write to disabled lane", 4'h3, 2, 0, 7, 0, 32'h11, 32'h22, 4'hA, 8'h04, 0, 0);
    request("read DROPPED", 4'h2, 0, 1, 3, 0, 0, 0, 4'h9, 0, 32'h0, 0);

    // enable every lane
    $display("[%0d] packets: enable lanes and access them", cycle);
    request("write LANE_EN", 4'h1, 0, 1, 1, 0, 32'hF, 0, 4'h8, 0, 0, 0);
    repeat (8) @(posedge clk);
    request("read LANE_STATE", 4'h2, 0, 1, 2, 0, 0, 0, 4'h9, 0, 32'hFF, 0);
    request("write lane 1 SEED", 4'h1, 1, 0, 1, 0, 32'h1234, 0, 4'h8, 0, 0, 0);
    request("read lane 1 SEED", 4'h2, 1, 0, 1, 0, 0, 0, 4'h9, 0, 32'h1234, 0);
    request("write lane 3 STATUS", 4'h1, 3, 0, 5, 0, 32'h1, 0, 4'hA, 8'h01, 0, 0);
    request("read lane 2 PEAK", 4'h2, 2, 0, 8, 0, 0, 0, 4'h9, 0, 32'h108, 0);
    request("read lane 2 0x09", 4'h2, 2, 0, 9, 0, 0, 0, 4'hA, 8'h01, 0, 0);
    request("tap write lane 0", 4'h3, 0, 0, 10, 0, 32'hAAAA_5555, 32'h1234_8765, 4'h8, 0, 0, 0);
    request("tap read lane 0", 4'h4, 0, 0, 10, 0, 0, 0, 4'h9, 0, 32'hAAAA_5555, 32'h1234_8765);
    request("stale tap write lane 0", 4'h3, 0, 0, 11, 5, 32'h1, 32'h2, 4'hA, 8'h02, 0, 0);

    // arbitration: lane 1 holds the FFT while 3, then 0 and 2 together, request
    $display("[%0d] arbitration order", cycle);
    g_lane[1].u_lane.make_window(0);
    repeat (12) @(posedge clk);
    g_lane[3].u_lane.make_window(0);
    repeat (10) @(posedge clk);
    g_lane[0].u_lane.make_window(0);
    g_lane[2].u_lane.make_window(0);
    expected_order = {1, 3, 0, 2};
    wait_quiet(5000);
    if (fft_order != expected_order) begin
      $error("arbitration: FFT windows %p, expected %p", fft_order, expected_order);
      failed++;
    end

    // sustained traffic with an overrun window on lane 0
    $display("[%0d] traffic on four lanes with an overrun window", cycle);
    for (int round = 0; round < 4; round++) begin
      for (int lane = 0; lane < 4; lane++) begin
        make_window(lane, lane == 0 && round == 1);
        repeat ($urandom_range(40, 5)) @(posedge clk);
      end
    end
    wait_quiet(20000);
    collect();
    check_windows("traffic");
    request("read DROPPED", 4'h2, 0, 1, 3, 0, 0, 0, 4'h9, 0, 32'h0000_0001, 0);

    // both halves of lane 2 full: its third window waits at the FFT
    $display("[%0d] reorder full: lane 2 stops reading", cycle);
    // The FFT holds each last beat until the next window's tones are ready, so
    // that the next window follows the last beat at once.
    g_lane[2].u_lane.hold_tones = 1;
    hold_last_beat = 1;
    repeat (3) begin
      make_window(2, 0);
    end
    repeat (1500) @(posedge clk);

    // The block decides ready a beat ahead, so the FFT stops at the third
    // window's first beat, or at the second window's last beat when the third
    // is already queued by then.
    third_window = g_lane[2].u_lane.window_sequence * 4 - 2;
    $display("[%0d] reorder full: FFT stopped at window %0d beat %0d", cycle, tone_window, tone_beat_out);
    if (reorder_free[2] || fft_tone_ready
        || !((tone_window == third_window && tone_beat_out == 0) || (tone_window == third_window - 4 && tone_beat_out == 127))) begin
      $error("reorder full: free %b, ready %b, FFT at window %0d beat %0d", reorder_free[2], fft_tone_ready, tone_window, tone_beat_out);
      failed++;
    end
    g_lane[2].u_lane.hold_tones = 0;
    hold_last_beat = 0;
    wait_quiet(5000);
    collect();
    check_windows("reorder full");

    // status packets: the newest waiting status replaces the older
    $display("[%0d] status packets", cycle);
    host_hold = 1;
    repeat (3) @(posedge clk);
    g_lane[1].u_lane.raise_event(32'h0101_0001);
    repeat (3) @(posedge clk);
    g_lane[1].u_lane.raise_event(32'h0202_0001);
    repeat (3) @(posedge clk);
    g_lane[1].u_lane.raise_event(32'h0303_0001);
    repeat (3) @(posedge clk);
    g_lane[1].u_lane.raise_event(32'h0404_0001);
    g_lane[2].u_lane.raise_event(32'h0505_0002);
    repeat (3) @(posedge clk);
    host_hold = 0;
    request("read ID after status", 4'h2, 0, 1, 0, 0, 0, 0, 4'h9, 0, 32'h5354_0102, 0);
    repeat (40) @(posedge clk);
    while (out_words.size() > 0) begin
      next_word(header);
      if (header[31:28] == 4'hC) begin
        next_word(word0);
        status_seen.push_back(word0);
      end else begin
        $error("status: unexpected packet %h", header);
        failed++;
      end
    end
    expected_status = {32'h0101_0001, 32'h0202_0001, 32'h0505_0002, 32'h0404_0001};
    if (status_seen != expected_status) begin
      $error("status: seen %p", status_seen);
      failed++;
    end

    // graceful stop of lane 3: the window in return is kept, the next is dropped
    $display("[%0d] graceful stop of lane 3", cycle);
    g_lane[3].u_lane.make_window(0);
    g_lane[3].u_lane.make_window(0);
    while (!(tone_window >= 0 && tone_window % 4 == 3 && tone_beat_out > 3)) begin
      @(posedge clk);
    end
    request("write LANE_EN, lane 3 off", 4'h1, 0, 1, 1, 0, 32'h7, 0, 4'h8, 0, 0, 0);
    request("read stopping lane 3", 4'h2, 3, 0, 1, 0, 0, 0, 4'hA, 8'h04, 0, 0);
    if (cfg_lane_en[3] !== 1'b1) begin
      $error("stop: lane 3 clock stopped before its symbol was delivered");
      failed++;
    end
    wait_quiet(5000);
    repeat (5) @(posedge clk);
    if (cfg_lane_en[3] !== 1'b0) begin
      $error("stop: lane 3 still running after drain");
      failed++;
    end
    request("read LANE_STATE", 4'h2, 0, 1, 2, 0, 0, 0, 4'h9, 0, 32'h77, 0);
    request("read DROPPED", 4'h2, 0, 1, 3, 0, 0, 0, 4'h9, 0, 32'h0100_0001, 0);
    collect();
    g_lane_dropped[3][g_lane_dropped[3].size() - 1] = 1'b1;
    check_windows("stop");

    // restart lane 3
    $display("[%0d] restart lane 3", cycle);
    request("write LANE_EN, lane 3 on", 4'h1, 0, 1, 1, 0, 32'hF, 0, 4'h8, 0, 0, 0);
    repeat (8) @(posedge clk);
    request("read LANE_STATE", 4'h2, 0, 1, 2, 0, 0, 0, 4'h9, 0, 32'hFF, 0);
    request("read restarted lane 3", 4'h2, 3, 0, 2, 0, 0, 0, 4'h9, 0, 32'h102, 0);

    failed += g_lane[0].u_lane.failed + g_lane[1].u_lane.failed + g_lane[2].u_lane.failed + g_lane[3].u_lane.failed;
    $display("[%0d] demapper beats per lane: %0d %0d %0d %0d", cycle, dmp_beats[0], dmp_beats[1], dmp_beats[2], dmp_beats[3]);
    if (failed != 0) begin
      $fatal(1, "top_units_tb: %0d checks failed", failed);
    end
    $display("top_units_tb: PASS");
    $finish;
  end

endmodule

// FFT arbiter and tone return

module fft_arbiter (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       lane_active,
  input  logic [3:0]       reorder_free,
  output logic [3:0]       lane_busy,
  output logic [31:0]      dropped,

  input  logic [3:0]       win_request,
  output logic [3:0]       win_grant,
  input  logic [3:0][47:0] win_data,
  input  logic [3:0]       win_valid,
  output logic [3:0]       win_ready,
  input  logic [3:0]       win_last,
  input  logic [3:0]       win_overrun,

  output logic [47:0]      fft_smp_data,
  output logic             fft_smp_valid,
  input  logic             fft_smp_ready,

  input  logic [63:0]      fft_tone_data,
  input  logic             fft_tone_valid,
  output logic             fft_tone_ready,

  output logic [3:0]       tone_write,
  output logic [6:0]       tone_beat,
  output logic [63:0]      tone_pair
);

  localparam int QUEUE_DEPTH = 8;
  localparam int SAMPLE_GROUPS = 6;

  // window in progress
  logic       busy;
  logic [3:0] sending;
  logic [3:0] cooldown;

  // request age
  logic [3:0]      candidate;
  logic [3:0]      candidate_q;
  logic [3:0]      rising;
  logic [3:0][3:0] older;
  logic [3:0]      pick;
  logic            grant_now;

  // sample output stage
  logic [47:0] beat_data;
  logic        beat_valid;
  logic        beat_take;
  logic        beat_last;
  logic        beat_overrun;
  logic        skid_valid;
  logic [47:0] skid_data;
  logic        output_advance;
  logic [SAMPLE_GROUPS-1:0] valid_copy;
  logic [SAMPLE_GROUPS-1:0] group_advance;

  // lane order queue
  logic [QUEUE_DEPTH-1:0]      queue_valid;
  logic [QUEUE_DEPTH-1:0][1:0] queue_lane;
  logic [QUEUE_DEPTH-1:0]      queue_overrun;
  logic [2:0]                  queue_write;
  logic [2:0]                  queue_read;
  logic [2:0]                  queue_second;
  logic [1:0]                  push_lane;
  logic                        queue_pop;

  // tone input stage
  logic [63:0] tone_data_q;
  logic        tone_valid_q;
  logic        tone_ready_d;
  logic        tone_take;
  logic [6:0]  tone_count;
  logic [7:0]  tone_received;
  logic        tone_ready_next;
  logic        window_keep;
  logic        first_keep;
  logic        beat_keep;

  logic       head_valid;
  logic [1:0] head_lane;
  logic       head_overrun;
  logic       head_accept;
  logic       second_valid;
  logic [1:0] second_lane;
  logic       second_overrun;
  logic       second_accept;

  logic [3:0][7:0] drop_count;

  // find lanes that may take the FFT
  assign candidate = win_request & lane_active & ~sending & ~cooldown;
  assign rising = candidate & ~candidate_q;

  // order waiting lanes by the cycle their request was seen
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_q <= '0;
      older <= '0;
    end else begin
      candidate_q <= candidate;
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          if (i != j) begin
            if (rising[i] && rising[j]) begin
              older[i][j] <= (i < j);
            end else if (rising[i]) begin
              older[i][j] <= 1'b0;
            end else if (rising[j]) begin
              older[i][j] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // pick the oldest waiting lane
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pick[i] = candidate_q[i] & candidate[i];
      for (int j = 0; j < 4; j++) begin
        if (i != j && candidate_q[j] && candidate[j] && !older[i][j]) begin
          pick[i] = 1'b0;
        end
      end
    end
  end

  // grant only with room in the queue for the window's tones
  assign grant_now = !busy && !queue_valid[queue_write] && (pick != '0);

  // select the granted lane's beat
  always_comb begin
    beat_data = '0;
    for (int i = 0; i < 4; i++) begin
      beat_data = beat_data | (win_data[i] & {48{sending[i]}});
    end
  end

  assign beat_valid = |(win_valid & sending);
  assign beat_take = beat_valid & ~skid_valid;
  assign beat_last = beat_take & |(win_last & sending);
  assign beat_overrun = |(win_overrun & sending);
  assign win_ready = sending & {4{~skid_valid}};

  always_comb begin
    push_lane = 2'd0;
    for (int i = 0; i < 4; i++) begin
      if (sending[i]) begin
        push_lane = 2'(i);
      end
    end
  end

  // track the granted window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      sending <= '0;
      cooldown <= '0;
      win_grant <= '0;
    end else begin
      cooldown <= '0;
      win_grant <= '0;
      if (grant_now) begin
        busy <= 1'b1;
        sending <= pick;
        win_grant <= pick;
      end else if (beat_last) begin
        busy <= 1'b0;
        sending <= '0;
        cooldown <= sending;
      end
    end
  end

  // Only fft_smp_ready enters the load enables below, because the FFT leaves
  // 2.6 ns inside the block and the output register must not lose a refused beat.
  // The skid register loads whenever it is empty, so fft_smp_ready reaches
  // only the output register's enables and the valid flags.
  assign output_advance = fft_smp_ready | ~fft_smp_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_smp_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_advance) begin
        fft_smp_valid <= skid_valid | beat_take;
      end
      skid_valid <= ~output_advance & (skid_valid | beat_take);
    end
  end

  // Enable the output register in six groups of eight bits, each with its
  // own copy of fft_smp_valid. fft_smp_ready then drives seven gates and each
  // gate eight enables, where one shared enable was buffered as a long chain.
  assign group_advance = {SAMPLE_GROUPS{fft_smp_ready}} | ~valid_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_copy <= '0;
    end else begin
      for (int group = 0; group < SAMPLE_GROUPS; group++) begin
        if (group_advance[group]) begin
          valid_copy[group] <= skid_valid | beat_take;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < SAMPLE_GROUPS; group++) begin
      if (group_advance[group]) begin
        fft_smp_data[8*group +: 8] <= skid_valid ? skid_data[8*group +: 8] : beat_data[8*group +: 8];
      end
    end
    if (!skid_valid) begin
      skid_data <= beat_data;
    end
  end

  // keep the lane and overrun of every window in send order
  assign head_valid = queue_valid[queue_read];
  assign head_lane = queue_lane[queue_read];
  assign head_overrun = queue_overrun[queue_read];
  assign queue_second = queue_read + 3'd1;
  assign second_valid = queue_valid[queue_second];
  assign second_lane = queue_lane[queue_second];
  assign second_overrun = queue_overrun[queue_second];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_lane <= '0;
      queue_overrun <= '0;
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      if (beat_last) begin
        queue_valid[queue_write] <= 1'b1;
        queue_lane[queue_write] <= push_lane;
        queue_overrun[queue_write] <= beat_overrun;
        queue_write <= queue_write + 3'd1;
      end
      if (queue_pop) begin
        queue_valid[queue_read] <= 1'b0;
        queue_read <= queue_read + 3'd1;
      end
    end
  end

  // report lanes with a window on the bus or in the FFT
  always_comb begin
    lane_busy = sending;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (queue_valid[e]) begin
        lane_busy[queue_lane[e]] = 1'b1;
      end
    end
  end

  // register the tone port with no logic in front
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_valid_q <= 1'b0;
      tone_ready_d <= 1'b0;
      fft_tone_ready <= 1'b0;
    end else begin
      tone_valid_q <= fft_tone_valid;
      tone_ready_d <= fft_tone_ready;
      fft_tone_ready <= tone_ready_next;
    end
  end

  always_ff @(posedge clk) begin
    tone_data_q <= fft_tone_data;
  end

  assign tone_take = tone_valid_q & tone_ready_d;
  assign tone_received = {1'b0, tone_count} + {7'd0, tone_take};

  // A window is taken when its lane has a free half, or when its tones are dropped
  assign head_accept = head_overrun | ~lane_active[head_lane] | reorder_free[head_lane];
  assign second_accept = second_overrun | ~lane_active[second_lane] | reorder_free[second_lane];

  // Decide ready a cycle ahead, so it must hold for one more beat than is known.
  // A window's first tone cannot come before its last sample has left, so an
  // empty second entry also allows the head's last beat.
  always_comb begin
    if (tone_received == 8'd0) begin
      tone_ready_next = head_valid & head_accept;
    end else if (tone_received < 8'd127) begin
      tone_ready_next = 1'b1;
    end else if (tone_received == 8'd127) begin
      tone_ready_next = ~second_valid | second_accept;
    end else begin
      tone_ready_next = second_valid & second_accept;
    end
  end

  // decide at the first beat whether the window is kept
  assign first_keep = ~head_overrun & lane_active[head_lane] & reorder_free[head_lane];
  assign beat_keep = (tone_count == 7'd0) ? first_keep : window_keep;
  assign queue_pop = tone_take & (tone_count == 7'd127);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_count <= '0;
      window_keep <= 1'b0;
      tone_write <= '0;
      drop_count <= '0;
    end else begin
      tone_write <= '0;
      if (tone_take) begin
        tone_count <= tone_count + 7'd1;
        if (beat_keep) begin
          tone_write[head_lane] <= 1'b1;
        end
        if (tone_count == 7'd0) begin
          window_keep <= first_keep;
          if (!first_keep) begin
            drop_count[head_lane] <= drop_count[head_lane] + 8'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    tone_beat <= tone_count;
    tone_pair <= tone_data_q;
  end

  assign dropped = drop_count;

endmodule

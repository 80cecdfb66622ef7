// Demapper beat merge

module tone_merge (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0][25:0] eq_data,
  input  logic [3:0][7:0]  eq_index,
  input  logic [3:0][1:0]  eq_flags,
  input  logic [3:0]       eq_valid,
  output logic [3:0]       eq_ready,

  input  logic [3:0]       tone_sent,
  output logic [3:0]       lane_idle,

  output logic [63:0]      dmp_data,
  output logic             dmp_valid,
  input  logic             dmp_ready
);

  logic awake;

  // per-lane port register
  logic [3:0]       port_valid;
  logic [3:0]       port_arrived;
  logic [3:0][25:0] port_data;
  logic [3:0][7:0]  port_index;
  logic [3:0][1:0]  port_flags;
  logic [3:0]       port_room;
  logic [3:0]       port_take;

  // per-lane pairing
  logic [3:0]       held;
  logic [3:0][25:0] held_data;
  logic [3:0]       held_epoch;
  logic [3:0]       held_saturated;
  logic [3:0]       pair_valid;
  logic [3:0][63:0] pair_beat;
  logic [3:0][5:0]  in_lane;

  // beat selection
  logic [1:0]  last_lane;
  logic [3:0]  pick;
  logic [63:0] picked_beat;
  logic        picked_valid;

  // output stage
  logic        skid_valid;
  logic [63:0] skid_data;
  logic [3:0]  beat_waiting;
  logic        output_advance;

  // hold every ready low until the first cycle out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awake <= 1'b0;
    end else begin
      awake <= 1'b1;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane

    // Register each lane's tone at the port, because eq_valid crosses about
    // 3.6 mm from the lane and has no time left for the pairing enables. Ready
    // comes from registers only: the port register is empty or moves on.
    assign port_room[lane] = ~(held[lane] & pair_valid[lane]);
    assign port_take[lane] = port_valid[lane] & port_room[lane];
    assign eq_ready[lane] = awake & (~port_valid[lane] | port_room[lane]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        port_valid[lane] <= 1'b0;
        port_arrived[lane] <= 1'b0;
      end else begin
        port_valid[lane] <= (eq_valid[lane] & eq_ready[lane]) | (port_valid[lane] & ~port_room[lane]);
        port_arrived[lane] <= eq_valid[lane] & eq_ready[lane];
      end
    end

    always_ff @(posedge clk) begin
      if (eq_ready[lane]) begin
        port_data[lane] <= eq_data[lane];
        port_index[lane] <= eq_index[lane];
        port_flags[lane] <= eq_flags[lane];
      end
    end

    // An even tone waits for its odd partner, and an odd tone needs the pair
    // register, so a lane stalls only when both are full.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held[lane] <= 1'b0;
        pair_valid[lane] <= 1'b0;
      end else begin
        if (port_take[lane] && !port_index[lane][0]) begin
          held[lane] <= 1'b1;
        end else if (port_take[lane]) begin
          held[lane] <= 1'b0;
        end
        if (port_take[lane] && port_index[lane][0]) begin
          pair_valid[lane] <= 1'b1;
        end else if (pick[lane]) begin
          pair_valid[lane] <= 1'b0;
        end
      end
    end

    // pack tone 2p, tone 2p+1 and the tag
    always_ff @(posedge clk) begin
      if (port_take[lane] && !port_index[lane][0]) begin
        held_data[lane] <= port_data[lane];
        held_epoch[lane] <= port_flags[lane][0];
        held_saturated[lane] <= port_flags[lane][1];
      end
      if (port_take[lane] && port_index[lane][0]) begin
        pair_beat[lane][25:0] <= held_data[lane];
        pair_beat[lane][51:26] <= port_data[lane];
        pair_beat[lane][52] <= held_epoch[lane];
        pair_beat[lane][53] <= held_saturated[lane] | port_flags[lane][1];
        pair_beat[lane][54] <= port_index[lane][7:1] == 7'd0;
        pair_beat[lane][61:55] <= port_index[lane][7:1];
        pair_beat[lane][63:62] <= 2'(lane);
      end
    end

    // Count tones inside the lane's equalizer. A tone leaves the count a cycle
    // after it arrives, while the port register already holds it.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        in_lane[lane] <= '0;
      end else begin
        in_lane[lane] <= in_lane[lane] + {5'd0, tone_sent[lane]} - {5'd0, port_arrived[lane]};
      end
    end

    // A beat of the lane still waiting at the demapper port keeps it busy
    assign beat_waiting[lane] = (dmp_valid & (dmp_data[63:62] == 2'(lane)))
                              | (skid_valid & (skid_data[63:62] == 2'(lane)));

    assign lane_idle[lane] = (in_lane[lane] == 6'd0) & ~port_valid[lane] & ~held[lane] & ~pair_valid[lane]
                           & ~beat_waiting[lane];

  end

  // take pairs round robin, starting after the last lane served
  always_comb begin
    logic [3:0][1:0] distance;
    for (int i = 0; i < 4; i++) begin
      distance[i] = 2'(i) - last_lane - 2'd1;
    end
    for (int i = 0; i < 4; i++) begin
      pick[i] = pair_valid[i] & ~skid_valid;
      for (int j = 0; j < 4; j++) begin
        if (pair_valid[j] && distance[j] < distance[i]) begin
          pick[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    picked_beat = '0;
    for (int i = 0; i < 4; i++) begin
      picked_beat = picked_beat | (pair_beat[i] & {64{pick[i]}});
    end
  end

  assign picked_valid = pick != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_lane <= 2'd3;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (pick[i]) begin
          last_lane <= 2'(i);
        end
      end
    end
  end

  // Drive the demapper port through an output and a skid register. The skid
  // register loads whenever it is empty, so dmp_ready reaches only the output
  // register's enables and the valid flags.
  assign output_advance = dmp_ready | ~dmp_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dmp_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_advance) begin
        dmp_valid <= skid_valid | picked_valid;
      end
      skid_valid <= ~output_advance & (skid_valid | picked_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (output_advance) begin
      dmp_data <= skid_valid ? skid_data : picked_beat;
    end
    if (!skid_valid) begin
      skid_data <= picked_beat;
    end
  end

endmodule

// Tap realignment

module realign (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        run_start,
  input  logic        run_end,
  input  logic        start_change,
  input  logic [7:0]  start_delta,
  input  logic [5:0]  timing_p,
  input  logic [5:0]  timing_s,
  input  logic [7:0]  timing_w,
  input  logic        window_grant,
  input  logic        window_end,
  input  logic        window_sent,

  input  logic        tone_ready,
  input  logic        tone_last,
  input  logic        tap_read,
  input  logic        host_busy,
  output logic        hold_next,
  output logic        running,
  output logic        status_hold,
  output logic        epoch_step,
  output logic        finish,
  output logic [5:0]  aligned_p,
  output logic [5:0]  aligned_s,
  output logic [7:0]  aligned_w,

  output logic        rotate_access,
  output logic        rotate_write,
  output logic [7:0]  rotate_index,
  input  logic        rotate_grant,

  output logic        rotate_valid,
  output logic [7:0]  rotate_item_index,
  output logic [31:0] rotate_twiddle0,
  output logic [31:0] rotate_twiddle1,
  input  logic        rotated_valid,
  input  logic [7:0]  rotated_index
);

  // windows sent and not yet fully equalized
  logic [3:0] in_flight;
  logic [3:0] in_flight_next;

  always_comb begin
    in_flight_next = in_flight;
    if (window_sent && !tone_last) begin
      in_flight_next = in_flight + 4'd1;
    end else if (tone_last && !window_sent && in_flight != 4'd0) begin
      in_flight_next = in_flight - 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 4'd0;
    end else begin
      in_flight <= in_flight_next;
    end
  end

  // Windows granted and not yet ended, counted until the cycle of their
  // window_sent, which comes a cycle after the last beat.
  logic [1:0] windows_open;
  logic       window_ended;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      windows_open <= 2'd0;
      window_ended <= 1'b0;
    end else begin
      window_ended <= window_end;
      windows_open <= windows_open + {1'b0, window_grant} - {1'b0, window_ended};
    end
  end

  // Windows sent before the change carry the old start. Count them down as
  // their last tones are taken, so the rotation falls between two windows.
  logic       pending;
  logic       pending_next;
  logic [8:0] pending_delta;
  logic [8:0] change_delta;
  logic [5:0] pending_p;
  logic [5:0] pending_s;
  logic [7:0] pending_w;
  logic [3:0] remaining;
  logic [3:0] remaining_next;
  logic       change_used;
  logic       run_ended;
  logic       unused_at_end;
  logic       drop;
  logic       start;
  logic       running_next;

  // After timing ends, a change that no window has used waits for the windows
  // still being sent, and is dropped if none of them is sent whole. A start of
  // timing drops any change still pending.
  assign unused_at_end = (run_end | run_ended) & ~change_used;
  assign drop = run_start | (pending & run_ended & ~change_used & (windows_open == 2'd0));

  assign change_delta = {start_delta[7], start_delta};
  assign pending_next = (start_change | (pending & ~start)) & ~drop;

  always_comb begin
    remaining_next = remaining;
    if (start_change) begin
      remaining_next = in_flight_next;
    end else if (tone_last && remaining != 4'd0) begin
      remaining_next = remaining - 4'd1;
    end
  end

  // Start only once no tone, tap read or host tap access is in progress, so
  // that a host write already accepted lands before the first rotation read.
  assign start = pending & (remaining == 4'd0) & ~running & ~tone_ready & ~tap_read & ~host_busy
                 & ~unused_at_end & ~run_start;
  assign finish = running & rotated_valid & (rotated_index == 8'd255);
  assign running_next = start | (running & ~finish);

  // hold tones from the change's first new window until the rotation ends
  assign hold_next = running_next | (pending_next & (remaining_next == 4'd0));

  assign status_hold = pending | running | start_change;
  assign epoch_step = start;

  // A second change before the rotation starts is merged into the pending
  // one, and its P, s and w replace the first one's.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_delta <= 9'd0;
      pending_p <= 6'd0;
      pending_s <= 6'd0;
      pending_w <= 8'd0;
      remaining <= 4'd0;
      change_used <= 1'b0;
      run_ended <= 1'b0;
    end else begin
      pending <= pending_next;
      remaining <= remaining_next;
      if (start_change) begin
        pending_delta <= (pending & ~start & ~drop) ? pending_delta + change_delta : change_delta;
        pending_p <= timing_p;
        pending_s <= timing_s;
        pending_w <= timing_w;
      end

      if (start_change) begin
        change_used <= 1'b0;
      end else if (window_sent) begin
        change_used <= 1'b1;
      end

      if (run_end) begin
        run_ended <= 1'b1;
      end else if (start_change) begin
        run_ended <= 1'b0;
      end
    end
  end

  // rotation sequence
  logic [8:0] rotate_delta;
  logic [8:0] read_count;
  logic [8:0] angle;
  logic       reads_left;
  logic       read_granted;

  assign reads_left = running & ~read_count[8];
  assign rotate_access = rotated_valid | reads_left;
  assign rotate_write = rotated_valid;
  assign rotate_index = rotated_valid ? rotated_index : read_count[7:0];
  assign read_granted = rotate_grant & ~rotated_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      rotate_delta <= 9'd0;
      aligned_p <= 6'd0;
      aligned_s <= 6'd0;
      aligned_w <= 8'd0;
      read_count <= 9'd0;
      angle <= 9'd0;
    end else begin
      running <= running_next;
      if (start) begin
        rotate_delta <= pending_delta;
        aligned_p <= pending_p;
        aligned_s <= pending_s;
        aligned_w <= pending_w;
        read_count <= 9'd0;
        angle <= 9'd0;
      end else if (read_granted) begin
        read_count <= read_count + 9'd1;
        angle <= angle - rotate_delta;
      end
    end
  end

  // Look up the negative angles, -k*D for W0 and -(k-1)*D for W1, so the
  // products with the taps rotate them by exp(-j*2*pi*a/512).
  logic       lookup_valid;
  logic [7:0] lookup_index;
  logic [8:0] lookup_angle0;
  logic [8:0] lookup_angle1;
  logic [15:0] cosine0;
  logic [15:0] sine0;
  logic [15:0] cosine1;
  logic [15:0] sine1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= read_granted;
    end
  end

  always_ff @(posedge clk) begin
    lookup_index <= read_count[7:0];
    lookup_angle0 <= angle;
    lookup_angle1 <= angle + rotate_delta;
  end

  twiddle_rom u_twiddle0 (
    .angle  (lookup_angle0),
    .cosine (cosine0),
    .sine   (sine0)
  );

  twiddle_rom u_twiddle1 (
    .angle  (lookup_angle1),
    .cosine (cosine1),
    .sine   (sine1)
  );

  // align the twiddles with the tap word read from the tap store
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate_valid <= 1'b0;
    end else begin
      rotate_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    rotate_item_index <= lookup_index;
    rotate_twiddle0 <= {sine0, cosine0};
    rotate_twiddle1 <= {sine1, cosine1};
  end

endmodule

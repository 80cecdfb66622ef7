// Lane registers

module lane_regs (
  input  logic        clk,
  input  logic        rst_n,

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
  output logic [31:0] cfg_status,

  output logic        ctrl_run,
  output logic        run_start,
  output logic [14:0] seed,
  output logic [3:0]  search_shift,
  output logic [7:0]  search_threshold,
  output logic [17:0] lock_threshold,
  output logic [7:0]  sync_period,

  input  logic [1:0]  timing_state,
  input  logic [5:0]  timing_p,
  input  logic [5:0]  timing_s,
  input  logic [7:0]  timing_w,
  input  logic        loss_event,
  input  logic        overrun_event,
  input  logic        weak_event,
  input  logic        peak_load,
  input  logic [17:0] peak_value,

  input  logic        rotate_running,
  input  logic        status_hold,
  input  logic        epoch_step,
  input  logic        rotate_finish,
  input  logic [5:0]  aligned_p,
  input  logic [5:0]  aligned_s,
  input  logic [7:0]  aligned_w,
  output logic        epoch_bit,
  output logic        host_busy,

  output logic        tap_access,
  output logic        tap_write,
  output logic [7:0]  tap_index,
  output logic [63:0] tap_wdata,
  input  logic        tap_grant,
  input  logic        tap_read_valid,
  input  logic [63:0] tap_read_data
);

  // register addresses
  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_SEED = 8'h01;
  localparam logic [7:0] ADDR_SEARCH = 8'h02;
  localparam logic [7:0] ADDR_LOCK = 8'h03;
  localparam logic [7:0] ADDR_SYNC = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h05;
  localparam logic [7:0] ADDR_EVENTS = 8'h06;
  localparam logic [7:0] ADDR_EPOCH = 8'h07;
  localparam logic [7:0] ADDR_PEAK = 8'h08;

  // Response codes. The lane's own codes fit two bits, so only these are
  // held and the upper six bits of cfg_error are 0.
  localparam logic [1:0] ERROR_NONE = 2'h0;
  localparam logic [1:0] ERROR_ADDRESS = 2'h1;
  localparam logic [1:0] ERROR_STALE = 2'h2;
  localparam logic [1:0] ERROR_ROTATING = 2'h3;

  typedef enum logic [1:0] {
    IDLE,
    DECIDE,
    TAP_ACCESS,
    TAP_READ
  } access_state_t;

  access_state_t state;

  // hold the access until it is answered
  logic        request_write;
  logic        request_tap;
  logic [7:0]  request_addr;
  logic        request_stale;
  logic [63:0] request_data;
  logic [7:0]  epoch;
  logic [7:0]  epoch_next;

  // Compare a tap write's epoch with EPOCH as it stands in the next cycle,
  // where the write is checked, so that a step at the end of the request
  // cycle counts.
  assign epoch_next = epoch + {7'd0, epoch_step};

  always_ff @(posedge clk) begin
    if (cfg_req && state == IDLE) begin
      request_write <= cfg_write;
      request_tap <= cfg_tap;
      request_addr <= cfg_addr;
      request_stale <= cfg_epoch != epoch_next;
      request_data <= cfg_wdata;
    end
  end

  assign tap_access = state == TAP_ACCESS;
  assign tap_write = request_write;
  assign tap_index = request_addr;
  assign tap_wdata = request_data;
  assign host_busy = (state != IDLE) & request_tap;

  // decode register accesses
  logic        register_access;
  logic        register_known;
  logic        register_writable;
  logic        register_write;
  logic [31:0] register_value;

  assign register_access = (state == DECIDE) & ~request_tap;
  assign register_known = request_addr <= ADDR_PEAK;
  assign register_writable = register_known & (request_addr != ADDR_STATUS) & (request_addr != ADDR_EPOCH)
                             & (request_addr != ADDR_PEAK);
  assign register_write = register_access & request_write & register_writable;

  logic [3:0]  events;
  logic [17:0] peak;

  always_comb begin
    case (request_addr)
      ADDR_CTRL: register_value = {31'd0, ctrl_run};
      ADDR_SEED: register_value = {17'd0, seed};
      ADDR_SEARCH: register_value = {16'd0, search_threshold, 4'd0, search_shift};
      ADDR_LOCK: register_value = {14'd0, lock_threshold};
      ADDR_SYNC: register_value = {24'd0, sync_period};
      ADDR_STATUS: register_value = cfg_status;
      ADDR_EVENTS: register_value = {28'd0, events};
      ADDR_EPOCH: register_value = {24'd0, epoch};
      ADDR_PEAK: register_value = {14'd0, peak};
      default: register_value = 32'd0;
    endcase
  end

  // tap writes are checked against the rotation and the epoch
  logic tap_write_check;
  logic tap_rejected;
  logic [1:0] tap_error;

  assign tap_write_check = (state == DECIDE) & request_tap & request_write;
  assign tap_rejected = tap_write_check & (rotate_running | request_stale);
  assign tap_error = rotate_running ? ERROR_ROTATING : ERROR_STALE;

  // access sequence and response
  logic [1:0] response_error;

  assign cfg_error = {6'd0, response_error};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      cfg_ack <= 1'b0;
      response_error <= ERROR_NONE;
      cfg_rdata <= 64'd0;
    end else begin
      cfg_ack <= 1'b0;
      case (state)
        IDLE: begin
          if (cfg_req) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          if (!request_tap) begin
            state <= IDLE;
            cfg_ack <= 1'b1;
            response_error <= (register_known && (!request_write || register_writable)) ? ERROR_NONE : ERROR_ADDRESS;
            cfg_rdata <= (register_known && !request_write) ? {32'd0, register_value} : 64'd0;
          end else if (tap_rejected) begin
            state <= IDLE;
            cfg_ack <= 1'b1;
            response_error <= tap_error;
            cfg_rdata <= 64'd0;
          end else begin
            state <= TAP_ACCESS;
          end
        end
        TAP_ACCESS: begin
          if (tap_grant && request_write) begin
            state <= IDLE;
            cfg_ack <= 1'b1;
            response_error <= ERROR_NONE;
            cfg_rdata <= 64'd0;
          end else if (tap_grant) begin
            state <= TAP_READ;
          end
        end
        TAP_READ: begin
          if (tap_read_valid) begin
            state <= IDLE;
            cfg_ack <= 1'b1;
            response_error <= ERROR_NONE;
            cfg_rdata <= tap_read_data;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // configuration registers
  logic write_ctrl;
  logic write_events;

  assign write_ctrl = register_write & (request_addr == ADDR_CTRL);
  assign write_events = register_write & (request_addr == ADDR_EVENTS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_run <= 1'b0;
      run_start <= 1'b0;
      seed <= 15'h0001;
      search_shift <= 4'h0;
      search_threshold <= 8'hc0;
      lock_threshold <= 18'h01000;
      sync_period <= 8'h10;
    end else begin
      run_start <= write_ctrl & request_data[0];

      // A write of 1 in the cycle of a loss of timing restarts timing,
      // because the host asked for it after the loss.
      if (write_ctrl) begin
        ctrl_run <= request_data[0];
      end else if (loss_event) begin
        ctrl_run <= 1'b0;
      end

      if (register_write && request_addr == ADDR_SEED) begin
        seed <= request_data[14:0];
      end
      if (register_write && request_addr == ADDR_SEARCH) begin
        search_shift <= request_data[3:0];
        search_threshold <= request_data[15:8];
      end
      if (register_write && request_addr == ADDR_LOCK) begin
        lock_threshold <= request_data[17:0];
      end

      // Raise a period below 2 to 2, the shortest superframe the framer runs.
      if (register_write && request_addr == ADDR_SYNC) begin
        sync_period <= (request_data[7:1] == 7'd0) ? 8'd2 : request_data[7:0];
      end
    end
  end

  // Sticky events, a new event wins over a clear in the same cycle. Bit 3
  // (moved) is set with each step of the start epoch, so at each
  // realignment, in the cycle whose end increments EPOCH.
  logic [3:0] event_set;
  logic [3:0] event_clear;

  assign event_set = {epoch_step, weak_event, overrun_event, loss_event};
  assign event_clear = write_events ? request_data[3:0] : 4'b0000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= 4'b0000;
    end else begin
      events <= (events & ~event_clear) | event_set;
    end
  end

  // start epoch, stepped at the first access of each rotation
  assign epoch_bit = epoch[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch <= 8'd0;
    end else if (epoch_step) begin
      epoch <= epoch_next;
    end
  end

  // Peak of the last search result that the framer took. A read decided in
  // the cycle of a load returns the previous peak.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak <= 18'd0;
    end else if (peak_load) begin
      peak <= peak_value;
    end
  end

  // Status word. P, s and w follow the framer only while locked, and with
  // the epoch they keep their values while a rotation is pending or running.
  // The end of a rotation loads its own epoch, P, s and w, because the framer
  // may already hold a later start.
  logic        status_follow;
  logic [7:0]  status_epoch;
  logic [1:0]  status_state;
  logic [5:0]  status_p;
  logic [7:0]  status_w;
  logic [5:0]  status_s;
  logic [31:0] status_next;

  assign status_follow = ~status_hold & (timing_state == 2'd2);
  assign cfg_status = {status_epoch, status_state, status_p, status_w, 2'b00, status_s};

  always_comb begin
    status_next = cfg_status;
    status_next[23:22] = timing_state;
    if (!status_hold) begin
      status_next[31:24] = epoch;
    end
    if (status_follow) begin
      status_next[21:16] = timing_p;
      status_next[15:8] = timing_w;
      status_next[5:0] = timing_s;
    end
    if (rotate_finish) begin
      status_next[31:24] = epoch;
      status_next[21:16] = aligned_p;
      status_next[15:8] = aligned_w;
      status_next[5:0] = aligned_s;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_epoch <= 8'd0;
      status_state <= 2'd0;
      status_p <= 6'd0;
      status_w <= 8'd0;
      status_s <= 6'd0;
      cfg_event <= 1'b0;
    end else begin
      status_epoch <= status_next[31:24];
      status_state <= status_next[23:22];
      status_p <= status_next[21:16];
      status_w <= status_next[15:8];
      status_s <= status_next[5:0];
      cfg_event <= status_next != cfg_status;
    end
  end

endmodule

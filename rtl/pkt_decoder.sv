// Configuration packet decoder

module pkt_decoder (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [31:0]      pkt_in_data,
  input  logic             pkt_in_valid,
  output logic             pkt_in_ready,
  output logic [31:0]      pkt_out_data,
  output logic             pkt_out_valid,
  input  logic             pkt_out_ready,

  output logic [3:0]       lane_clock_en,
  output logic [3:0]       lane_reset_n,
  output logic [3:0]       lane_active,
  input  logic [3:0]       lane_alive,
  input  logic [3:0]       lane_drained,
  input  logic [31:0]      dropped,

  output logic [3:0]       cfg_req,
  output logic             cfg_write,
  output logic             cfg_tap,
  output logic [7:0]       cfg_addr,
  output logic [7:0]       cfg_epoch,
  output logic [63:0]      cfg_wdata,
  input  logic [3:0]       cfg_ack,
  input  logic [3:0][7:0]  cfg_error,
  input  logic [3:0][63:0] cfg_rdata,
  input  logic [3:0]       cfg_event,
  input  logic [3:0][31:0] cfg_status
);

  localparam logic [31:0] BLOCK_ID = 32'h5354_0102;

  localparam logic [3:0] OP_WRITE_REG = 4'h1;
  localparam logic [3:0] OP_READ_REG = 4'h2;
  localparam logic [3:0] OP_WRITE_TAP = 4'h3;
  localparam logic [3:0] OP_READ_TAP = 4'h4;

  localparam logic [3:0] CODE_WRITTEN = 4'h8;
  localparam logic [3:0] CODE_DATA = 4'h9;
  localparam logic [3:0] CODE_ERROR = 4'hA;
  localparam logic [3:0] CODE_STATUS = 4'hC;

  localparam logic [7:0] ERROR_ACCESS = 8'h01;
  localparam logic [7:0] ERROR_LANE_OFF = 8'h04;

  typedef enum logic [2:0] {
    RECEIVE_HEADER,
    RECEIVE_PAYLOAD,
    EXECUTE,
    WAIT_LANE,
    RESPOND
  } request_state_t;

  request_state_t state;
  request_state_t state_next;

  // request port register
  logic        in_valid;
  logic [31:0] in_data;

  // request fields
  logic [3:0] request_op;
  logic [1:0] request_lane;
  logic       request_top;
  logic [7:0] request_address;
  logic [7:0] request_epoch;
  logic       payload_second;
  logic       payload_last;
  logic [31:0] payload_low;
  logic [31:0] payload_high;

  // top registers
  logic [3:0]  lane_enable;
  logic [3:0]  lane_stopping;
  logic [3:0]  lane_stop;
  logic [3:0]  lane_up;
  logic [3:0][1:0] lane_reset_count;
  logic [3:0]  lane_open;
  logic [31:0] register_value;
  logic        register_known;

  // lane answer
  logic        answer_valid;
  logic [7:0]  answer_error;
  logic [63:0] answer_data;

  // response
  logic        response_pending;
  logic [31:0] response_header;
  logic [31:0] response_word0;
  logic [31:0] response_word1;
  logic [1:0]  response_length;
  logic        response_done;

  // status packets
  logic [3:0]       status_pending;
  logic [3:0][31:0] status_word;
  logic [1:0]       status_last;
  logic [3:0]       status_pick;
  logic [1:0]       status_pick_lane;

  // sender
  logic        sending;
  logic        send_response;
  logic [1:0]  send_index;
  logic [1:0]  send_length;
  logic [31:0] send_status;
  logic [1:0]  send_lane;
  logic [31:0] send_word;
  logic        send_take;
  logic        send_end;
  logic        start_response;
  logic        start_status;

  // output stage
  logic        out_end;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_end;
  logic        output_advance;

  // Register the request port, so that pkt_in_valid and pkt_in_data reach
  // no decode logic in the cycle in which they arrive
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= pkt_in_valid & pkt_in_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (pkt_in_ready) begin
      in_data <= pkt_in_data;
    end
  end

  assign payload_last = (request_op == OP_WRITE_REG) | payload_second;

  // step the request
  always_comb begin
    state_next = state;
    case (state)
      RECEIVE_HEADER: begin
        if (in_valid) begin
          if (in_data[31:28] == OP_WRITE_REG || in_data[31:28] == OP_WRITE_TAP) begin
            state_next = RECEIVE_PAYLOAD;
          end else begin
            state_next = EXECUTE;
          end
        end
      end
      RECEIVE_PAYLOAD: begin
        if (in_valid && payload_last) begin
          state_next = EXECUTE;
        end
      end
      EXECUTE: begin
        if (request_op >= OP_WRITE_REG && request_op <= OP_READ_TAP && !request_top && lane_open[request_lane]) begin
          state_next = WAIT_LANE;
        end else begin
          state_next = RESPOND;
        end
      end
      WAIT_LANE: begin
        if (answer_valid) begin
          state_next = RESPOND;
        end
      end
      RESPOND: begin
        if (response_done) begin
          state_next = RECEIVE_HEADER;
        end
      end
      default: begin
        state_next = RECEIVE_HEADER;
      end
    endcase
  end

  // Drop ready for one cycle after every word taken. The word is decoded from
  // the port register in that cycle, so ready never opens for a word that the
  // request no longer wants, and the next request stays off the port until
  // the response has left.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RECEIVE_HEADER;
      pkt_in_ready <= 1'b0;
    end else begin
      state <= state_next;
      pkt_in_ready <= ((state_next == RECEIVE_HEADER) | (state_next == RECEIVE_PAYLOAD)) & ~(pkt_in_valid & pkt_in_ready);
    end
  end

  // latch the header and payload
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_op <= '0;
      request_lane <= '0;
      request_top <= 1'b0;
      request_address <= '0;
      request_epoch <= '0;
      payload_second <= 1'b0;
      payload_low <= '0;
      payload_high <= '0;
    end else begin
      if (in_valid && state == RECEIVE_HEADER) begin
        request_op <= in_data[31:28];
        request_lane <= in_data[27:26];
        request_top <= in_data[25];
        request_address <= in_data[15:8];
        request_epoch <= in_data[7:0];
        payload_second <= 1'b0;
      end
      if (in_valid && state == RECEIVE_PAYLOAD) begin
        payload_second <= 1'b1;
        if (payload_second) begin
          payload_high <= in_data;
        end else begin
          payload_low <= in_data;
        end
      end
    end
  end

  // read the top registers
  always_comb begin
    register_known = 1'b1;
    case (request_address)
      8'h00: register_value = BLOCK_ID;
      8'h01: register_value = {28'd0, lane_enable};
      8'h02: register_value = {24'd0, lane_up, lane_clock_en};
      8'h03: register_value = dropped;
      default: begin
        register_value = '0;
        register_known = 1'b0;
      end
    endcase
  end

  // Believe a lane's alive flag and events only while its reset is released.
  // A lane stopped since power-up holds whatever its registers started with
  // in simulation, because its reset has had neither an edge nor a clock.
  assign lane_up = lane_alive & lane_reset_n;

  // A lane takes accesses only while enabled, not stopping and out of reset
  assign lane_open = lane_enable & lane_active & lane_up;

  // issue lane accesses on the cfg bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_req <= '0;
      cfg_write <= 1'b0;
      cfg_tap <= 1'b0;
      cfg_addr <= '0;
      cfg_epoch <= '0;
      cfg_wdata <= '0;
    end else begin
      cfg_req <= '0;
      if (state == EXECUTE && state_next == WAIT_LANE) begin
        cfg_req[request_lane] <= 1'b1;
        cfg_write <= (request_op == OP_WRITE_REG) | (request_op == OP_WRITE_TAP);
        cfg_tap <= (request_op == OP_WRITE_TAP) | (request_op == OP_READ_TAP);
        cfg_addr <= request_address;
        cfg_epoch <= request_epoch;
        cfg_wdata <= {(request_op == OP_WRITE_TAP) ? payload_high : 32'd0, payload_low};
      end
    end
  end

  // capture the lane's answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
      answer_error <= '0;
      answer_data <= '0;
    end else begin
      answer_valid <= (state == WAIT_LANE) & cfg_ack[request_lane] & ~answer_valid;
      if (cfg_ack[request_lane]) begin
        answer_error <= cfg_error[request_lane];
        answer_data <= cfg_rdata[request_lane];
      end
    end
  end

  // form the response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_header <= '0;
      response_word0 <= '0;
      response_word1 <= '0;
      response_length <= '0;
      lane_enable <= '0;
    end else begin
      if (state == EXECUTE && state_next == RESPOND) begin
        response_header <= {CODE_ERROR, request_lane, request_top, 9'd0, request_address, ERROR_ACCESS};
        response_length <= 2'd0;
        if (request_op >= OP_WRITE_REG && request_op <= OP_READ_TAP && !request_top) begin
          response_header[7:0] <= ERROR_LANE_OFF;
        end
        if (request_top && request_op == OP_WRITE_REG && request_address == 8'h01) begin
          response_header[31:28] <= CODE_WRITTEN;
          response_header[7:0] <= 8'd0;
          lane_enable <= payload_low[3:0];
        end
        if (request_top && request_op == OP_READ_REG && register_known) begin
          response_header[31:28] <= CODE_DATA;
          response_header[7:0] <= 8'd0;
          response_word0 <= register_value;
          response_length <= 2'd1;
        end
      end
      if (state == WAIT_LANE && answer_valid) begin
        response_header <= {CODE_ERROR, request_lane, request_top, 9'd0, request_address, answer_error};
        response_length <= 2'd0;
        response_word0 <= answer_data[31:0];
        response_word1 <= answer_data[63:32];
        if (answer_error == 8'd0 && (request_op == OP_WRITE_REG || request_op == OP_WRITE_TAP)) begin
          response_header[31:28] <= CODE_WRITTEN;
        end
        if (answer_error == 8'd0 && request_op == OP_READ_REG) begin
          response_header[31:28] <= CODE_DATA;
          response_length <= 2'd1;
        end
        if (answer_error == 8'd0 && request_op == OP_READ_TAP) begin
          response_header[31:28] <= CODE_DATA;
          response_length <= 2'd2;
        end
      end
    end
  end

  // stop and start lanes
  assign lane_stop = lane_clock_en & lane_stopping & lane_drained;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_clock_en <= '0;
      lane_stopping <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (!lane_clock_en[lane]) begin
          if (lane_enable[lane] && !lane_up[lane]) begin
            lane_clock_en[lane] <= 1'b1;
          end
        end else if (!lane_stopping[lane]) begin
          if (!lane_enable[lane]) begin
            lane_stopping[lane] <= 1'b1;
          end
        end else if (lane_stop[lane]) begin
          lane_clock_en[lane] <= 1'b0;
          lane_stopping[lane] <= 1'b0;
        end
      end
    end
  end

  // Release a started lane's reset on the fourth edge after its clock starts.
  // A lane clock stopped since power-up has never clocked the lane's reset
  // synchronizer, so it must see reset on running edges to clear at all.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_reset_count <= '0;
      lane_reset_n <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (!lane_clock_en[lane] || lane_stop[lane]) begin
          lane_reset_count[lane] <= 2'd0;
          lane_reset_n[lane] <= 1'b0;
        end else if (!lane_reset_n[lane]) begin
          lane_reset_count[lane] <= lane_reset_count[lane] + 2'd1;
          lane_reset_n[lane] <= lane_reset_count[lane] == 2'd3;
        end
      end
    end
  end

  // A lane takes grants and tones only once its reset is released
  assign lane_active = lane_clock_en & ~lane_stopping & lane_reset_n;

  // keep the newest status of each lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_pending <= '0;
      status_word <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (cfg_event[lane] && lane_reset_n[lane]) begin
          status_pending[lane] <= 1'b1;
          status_word[lane] <= cfg_status[lane];
        end else if (start_status && status_pick[lane]) begin
          status_pending[lane] <= 1'b0;
        end
      end
    end
  end

  // serve waiting lanes round robin
  always_comb begin
    logic [3:0][1:0] distance;
    for (int i = 0; i < 4; i++) begin
      distance[i] = 2'(i) - status_last - 2'd1;
    end
    status_pick_lane = '0;
    for (int i = 0; i < 4; i++) begin
      status_pick[i] = status_pending[i];
      for (int j = 0; j < 4; j++) begin
        if (status_pending[j] && distance[j] < distance[i]) begin
          status_pick[i] = 1'b0;
        end
      end
      if (status_pick[i]) begin
        status_pick_lane = 2'(i);
      end
    end
  end

  // start a packet between packets only
  assign start_response = ~sending & response_pending;
  assign start_status = ~sending & ~response_pending & (status_pending != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_pending <= 1'b0;
      sending <= 1'b0;
      send_response <= 1'b0;
      send_index <= '0;
      send_length <= '0;
      send_status <= '0;
      send_lane <= '0;
      status_last <= 2'd3;
    end else begin
      if (state == EXECUTE && state_next == RESPOND) begin
        response_pending <= 1'b1;
      end
      if (state == WAIT_LANE && answer_valid) begin
        response_pending <= 1'b1;
      end
      if (start_response) begin
        response_pending <= 1'b0;
        sending <= 1'b1;
        send_response <= 1'b1;
        send_index <= '0;
        send_length <= response_length;
      end else if (start_status) begin
        sending <= 1'b1;
        send_response <= 1'b0;
        send_index <= '0;
        send_length <= 2'd1;
        send_status <= status_word[status_pick_lane];
        send_lane <= status_pick_lane;
        status_last <= status_pick_lane;
      end else if (send_take) begin
        send_index <= send_index + 2'd1;
        if (send_index == send_length) begin
          sending <= 1'b0;
        end
      end
    end
  end

  // pick the word to send
  always_comb begin
    if (send_response) begin
      case (send_index)
        2'd0: send_word = response_header;
        2'd1: send_word = response_word0;
        default: send_word = response_word1;
      endcase
    end else begin
      if (send_index == 2'd0) begin
        send_word = {CODE_STATUS, send_lane, 18'd0, send_status[31:24]};
      end else begin
        send_word = send_status;
      end
    end
  end

  assign send_take = sending & ~skid_valid;
  assign send_end = send_response & (send_index == send_length);

  // Drive the packet port through an output and a skid register. The skid
  // register loads whenever it is empty, so pkt_out_ready reaches only the
  // output register's enables and the valid flags.
  assign output_advance = pkt_out_ready | ~pkt_out_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_out_valid <= 1'b0;
      out_end <= 1'b0;
      skid_valid <= 1'b0;
      skid_end <= 1'b0;
    end else begin
      if (output_advance) begin
        pkt_out_valid <= skid_valid | send_take;
        out_end <= skid_valid ? skid_end : (send_take & send_end);
      end
      skid_valid <= ~output_advance & (skid_valid | send_take);
      if (!skid_valid) begin
        skid_end <= send_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_advance) begin
      pkt_out_data <= skid_valid ? skid_data : send_word;
    end
    if (!skid_valid) begin
      skid_data <= send_word;
    end
  end

  // The next request waits until the response's last word has left the port
  assign response_done = ~response_pending & ~(sending & send_response)
                       & ~(pkt_out_valid & out_end) & ~(skid_valid & skid_end);

endmodule

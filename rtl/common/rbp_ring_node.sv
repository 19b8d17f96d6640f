// Register ring node
//
// Words arrive over a credit link into a two-entry buffer, which holds exactly
// one packet. A request addressed to this hop is held in the buffer while it
// crosses to the core side by a four-phase req/ack handshake, then answered in
// place; everything else is forwarded with its hop count decremented. While the
// core side is in reset, requests are answered at once with the in-reset status.
// armed tells the ring side that the core side has re-armed since the ring
// side's own reset, so that a request taken from then on reaches the core side.
module rbp_ring_node
  import rbp_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        rr_in_valid,
  input  logic [31:0] rr_in_data,
  output logic        rr_in_credit,
  output logic        rr_out_valid,
  output logic [31:0] rr_out_data,
  input  logic        rr_out_credit,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        reg_req_valid,
  output logic        reg_req_write,
  output logic [11:0] reg_req_addr,
  output logic [31:0] reg_req_wdata,
  input  logic        reg_rsp_valid,
  input  logic [31:0] reg_rsp_rdata,
  input  logic        reg_rsp_error,
  output logic        armed
);

  typedef enum logic [2:0] {
    RING_HEADER,
    RING_FORWARD,
    RING_LOCAL,
    RING_PENDING,
    RING_RESPONSE,
    RING_DATA
  } ring_state_t;

  ring_state_t ring_state;
  logic [31:0] word [2];
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  stored;
  logic [1:0]  out_credits;
  logic        ring_idle;
  logic [1:0]  status;
  logic        local_write;

  logic        core_active;
  logic        core_ack;
  logic        core_armed;
  logic [31:0] core_rdata;
  logic        core_error;

  logic        core_idle_seen;
  logic        core_ack_seen;
  logic        core_active_seen;
  logic        core_armed_seen;

  // handshake synchronizers, each fed straight from a flop
  rbp_sync #(.WIDTH(1)) u_sync_request (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (ring_idle),
    .q     (core_idle_seen)
  );

  rbp_sync #(.WIDTH(3)) u_sync_core (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     ({core_ack, core_active, core_armed}),
    .q     ({core_ack_seen, core_active_seen, core_armed_seen})
  );

  // ring side
  logic [31:0] head;
  logic [31:0] request_header;
  logic [31:0] request_data;
  logic        header_local;
  logic        can_send;
  logic        send;
  logic [31:0] send_data;
  logic        pop;
  logic        core_down;

  assign head           = word[read_pointer];
  assign request_header = word[read_pointer];
  assign request_data   = word[~read_pointer];
  assign header_local   = !head[RING_RESPONSE_BIT] && (head[RING_HOP_LSB +: RING_HOP_WIDTH] == '0);
  assign can_send       = (out_credits != 2'd0);
  assign core_down      = !core_armed_seen;
  assign armed          = core_armed_seen;

  always_comb begin
    send      = 1'b0;
    send_data = head;
    pop       = 1'b0;
    unique case (ring_state)
      RING_HEADER: begin
        if (stored != 2'd0 && !header_local && can_send) begin
          send = 1'b1;
          pop  = 1'b1;
          if (!head[RING_RESPONSE_BIT]) begin
            send_data[RING_HOP_LSB +: RING_HOP_WIDTH] = head[RING_HOP_LSB +: RING_HOP_WIDTH] - 1'b1;
          end
        end
      end
      RING_FORWARD: begin
        if (stored != 2'd0 && can_send) begin
          send = 1'b1;
          pop  = 1'b1;
        end
      end
      RING_RESPONSE: begin
        send      = can_send;
        pop       = can_send;
        send_data = '0;
        send_data[RING_RESPONSE_BIT]     = 1'b1;
        send_data[RING_WRITE_BIT]        = request_header[RING_WRITE_BIT];
        send_data[RING_STATUS_LSB +: 2]  = status;
        send_data[RING_ADDR_WIDTH-1:0]   = request_header[RING_ADDR_WIDTH-1:0];
      end
      RING_DATA: begin
        send = can_send;
        pop  = can_send;
        if (local_write || status == RING_STATUS_IN_RESET) begin
          send_data = head;
        end else begin
          send_data = core_rdata;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_state  <= RING_HEADER;
      ring_idle   <= 1'b1;
      status      <= RING_STATUS_OK;
      local_write <= 1'b0;
    end else begin
      unique case (ring_state)
        RING_HEADER: begin
          if (stored != 2'd0 && header_local) begin
            ring_state <= RING_LOCAL;
          end else if (send) begin
            ring_state <= RING_FORWARD;
          end
        end
        RING_FORWARD: begin
          if (send) begin
            ring_state <= RING_HEADER;
          end
        end
        RING_LOCAL: begin
          if (stored == 2'd2) begin
            local_write <= request_header[RING_WRITE_BIT];
            if (core_down) begin
              status     <= RING_STATUS_IN_RESET;
              ring_state <= RING_RESPONSE;
            end else if (!core_active_seen && !core_ack_seen) begin
              ring_idle  <= 1'b0;
              ring_state <= RING_PENDING;
            end
          end
        end
        RING_PENDING: begin
          if (core_ack_seen) begin
            ring_idle  <= 1'b1;
            status     <= core_error ? RING_STATUS_NO_REG : RING_STATUS_OK;
            ring_state <= RING_RESPONSE;
          end else if (core_down) begin
            ring_idle  <= 1'b1;
            status     <= RING_STATUS_IN_RESET;
            ring_state <= RING_RESPONSE;
          end
        end
        RING_RESPONSE: begin
          if (send) begin
            ring_state <= RING_DATA;
          end
        end
        RING_DATA: begin
          if (send) begin
            ring_state <= RING_HEADER;
          end
        end
        default: begin
          ring_state <= RING_HEADER;
        end
      endcase
    end
  end

  // input buffer
  logic push;

  assign push = rr_in_valid;

  always_ff @(posedge ring_clk) begin
    if (push) begin
      word[write_pointer] <= rr_in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      stored        <= 2'd0;
      rr_in_credit  <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      stored        <= stored + {1'b0, push} - {1'b0, pop};
      rr_in_credit  <= pop;
    end
  end

  // output link
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      rr_out_valid <= 1'b0;
      out_credits  <= 2'(RING_CREDITS);
    end else begin
      rr_out_valid <= send;
      out_credits  <= out_credits - {1'b0, send} + {1'b0, rr_out_credit};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (send) begin
      rr_out_data <= send_data;
    end
  end

  // core side
  assign reg_req_write = request_header[RING_WRITE_BIT];
  assign reg_req_addr  = request_header[RING_ADDR_WIDTH-1:0];
  assign reg_req_wdata = request_data;

  // The side is armed only once it has seen the ring side idle after its own
  // reset, so a request left over from before the reset is never started.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_armed    <= 1'b0;
      core_active   <= 1'b0;
      core_ack      <= 1'b0;
      reg_req_valid <= 1'b0;
    end else begin
      if (core_idle_seen) begin
        core_armed <= 1'b1;
      end
      reg_req_valid <= core_armed && !core_active && !core_idle_seen;
      if (core_armed && !core_active && !core_idle_seen) begin
        core_active <= 1'b1;
      end else if (core_ack && core_idle_seen) begin
        core_active <= 1'b0;
      end
      if (core_active && !core_ack && reg_rsp_valid) begin
        core_ack <= 1'b1;
      end else if (core_idle_seen) begin
        core_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_active && !core_ack && reg_rsp_valid) begin
      core_rdata <= reg_rsp_rdata;
      core_error <= reg_rsp_error;
    end
  end

endmodule

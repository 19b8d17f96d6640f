// Register ring driver: two-word packets in, responses matched on the way out
module rbp_tb_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        rr_in_valid,
  output logic [31:0] rr_in_data,
  input  logic        rr_in_ready,
  input  logic        rr_out_valid,
  input  logic [31:0] rr_out_data,
  output logic        rr_out_ready
);
  import rbp_pkg::*;
  import rbp_ref_pkg::*;

  ring_req_t current;
  int word;
  bit have_header;
  logic [31:0] header;
  bit was_in_reset;

  initial begin
    rr_in_valid = 1'b0;
    rr_in_data = '0;
    rr_out_ready = 1'b0;
    word = 0;
    have_header = 0;
    was_in_reset = 1;
  end

  function automatic logic [31:0] request_header(ring_req_t r);
    logic [31:0] h;
    h = '0;
    h[RING_WRITE_BIT] = r.write;
    h[RING_HOP_LSB +: 4] = 4'(r.hop);
    h[RING_ADDR_WIDTH-1:0] = r.addr;
    return h;
  endfunction

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      // packets on the ring are lost; a packet half sent starts again from its header
      if (!was_in_reset) model.ring_reset();
      was_in_reset = 1;
      have_header = 0;
      if (word == 2) begin
        word = 1;
        rr_in_valid <= 1'b1;
        rr_in_data <= request_header(current);
      end
      rr_out_ready <= model.chance(model.ring_out_pct);
    end else begin
      was_in_reset = 0;
      if (rr_out_valid && rr_out_ready) begin
        if (!have_header) begin
          header = rr_out_data;
          have_header = 1;
        end else begin
          model.ring_response(header, rr_out_data);
          have_header = 0;
        end
      end
      rr_out_ready <= model.chance(model.ring_out_pct);

      if (rr_in_valid && rr_in_ready) begin
        if (word == 1) begin
          word = 2;
          rr_in_data <= current.wdata;
          rr_in_valid <= model.chance(model.ring_in_pct);
        end else if (word == 2) begin
          model.ring_outstanding.push_back(current);
          model.ring_sending = 0;
          word = 0;
          rr_in_valid <= 1'b0;
        end
      end else if (word == 2 && !rr_in_valid) begin
        rr_in_valid <= model.chance(model.ring_in_pct);
      end
    end

    if (word == 0 && model.ring_send.size() > 0 && model.ring_can_send(model.ring_send[0]) &&
        model.chance(model.ring_in_pct)) begin
      // a request being sent is in neither list, so the model is told
      current = model.ring_send.pop_front();
      model.ring_sending = 1;
      word = 1;
      rr_in_valid <= 1'b1;
      rr_in_data <= request_header(current);
    end
  end

endmodule

// Consume driver and response checker for one channel
module rbp_tb_consume #(
  parameter int CHANNEL = 0,
  parameter int QID_WIDTH = 8
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  output logic                 req_valid,
  output logic [QID_WIDTH-1:0] req_qid,
  input  logic                 req_ready,
  input  logic                 rsp_valid,
  input  logic [127:0]         rsp_data,
  output logic                 rsp_ready
);
  import rbp_pkg::*;
  import rbp_ref_pkg::*;

  localparam int MODE_IDLE = 0;
  localparam int MODE_ROUND_ROBIN = 1;
  localparam int MODE_RANDOM = 2;

  cons_req_t waiting[$];
  cons_req_t request;
  bit head_seen;
  longint head_valid_cycle;
  int next_queue;

  initial begin
    req_valid = 1'b0;
    req_qid = '0;
    rsp_ready = 1'b0;
    head_seen = 0;
    head_valid_cycle = 0;
  end

  function automatic int choose_queue();
    int n;
    n = model.cons_list[CHANNEL].size();
    if (n == 0) return -1;
    if (model.cons_mode[CHANNEL] == MODE_RANDOM) return model.cons_list[CHANNEL][$urandom_range(n - 1)];
    if (model.cons_list_pos[CHANNEL] >= n) model.cons_list_pos[CHANNEL] = 0;
    n = model.cons_list[CHANNEL][model.cons_list_pos[CHANNEL]];
    model.cons_list_pos[CHANNEL]++;
    return n;
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n || model.core_in_reset) begin
      // requests in flight at a core reset get no response
      waiting.delete();
      head_seen = 0;
    end else begin
      if (req_valid && req_ready) begin
        request.queue = int'(req_qid);
        request.t_accept = model.cycle;
        waiting.push_back(request);
        model.cons_accept(CHANNEL, int'(req_qid));
      end
      if (rsp_valid) begin
        if (waiting.size() == 0) begin
          model.error($sformatf("channel %0d: expected no response with no request outstanding, saw one", CHANNEL));
        end else begin
          if (!head_seen) begin
            head_seen = 1;
            head_valid_cycle = model.cycle;
          end
          if (rsp_ready) begin
            request = waiting.pop_front();
            model.cons_response(CHANNEL, request.queue, request.t_accept, head_valid_cycle, rsp_data);
            head_seen = 0;
          end
        end
      end
    end

    if (!(req_valid && !req_ready)) begin
      next_queue = -1;
      if (model.cons_script[CHANNEL].size() > 0) begin
        next_queue = model.cons_script[CHANNEL].pop_front();
      end else if (model.cons_mode[CHANNEL] != MODE_IDLE && model.cons_budget[CHANNEL] != 0 &&
                   model.chance(model.cons_pct[CHANNEL])) begin
        next_queue = choose_queue();
        if (next_queue >= 0 && model.cons_budget[CHANNEL] > 0) model.cons_budget[CHANNEL]--;
      end
      if (next_queue >= 0) begin
        req_valid <= 1'b1;
        req_qid <= QID_WIDTH'(next_queue);
      end else begin
        req_valid <= 1'b0;
      end
    end
    rsp_ready <= model.chance(model.cons_rsp_pct[CHANNEL]);
  end

endmodule

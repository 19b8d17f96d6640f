// Host side of the engine: descriptor memory, translation agent and invalidation source
module rbp_tb_host (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         dr_req_valid,
  input  logic [95:0]  dr_req_data,
  output logic         dr_req_ready,
  output logic         dr_rsp_valid,
  output logic [255:0] dr_rsp_data,
  input  logic         dr_rsp_ready,
  input  logic         tr_req_valid,
  input  logic [127:0] tr_req_data,
  output logic         tr_req_ready,
  output logic         tr_cpl_valid,
  output logic [127:0] tr_cpl_data,
  input  logic         tr_cpl_ready,
  output logic         inv_req_valid,
  output logic [127:0] inv_req_data,
  input  logic         inv_req_ready,
  input  logic         inv_cpl_valid,
  input  logic [63:0]  inv_cpl_data,
  output logic         inv_cpl_ready
);
  import rbp_pkg::*;
  import rbp_ref_pkg::*;

  int cpl_tag;
  int inv_index;
  int pick;

  initial begin
    dr_req_ready = 1'b0;
    dr_rsp_valid = 1'b0;
    dr_rsp_data = '0;
    tr_req_ready = 1'b0;
    tr_cpl_valid = 1'b0;
    tr_cpl_data = '0;
    inv_req_valid = 1'b0;
    inv_req_data = '0;
    inv_cpl_ready = 1'b0;
    cpl_tag = -1;
    inv_index = -1;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n || model.core_in_reset) begin
      // responses to requests made before the reset are never presented
      dr_rsp_valid <= 1'b0;
      tr_cpl_valid <= 1'b0;
      cpl_tag = -1;
      dr_req_ready <= model.chance(model.dr_ready_pct);
      tr_req_ready <= model.chance(model.tr_ready_pct);
      inv_cpl_ready <= model.chance(model.inv_cpl_pct);
      if (!inv_req_valid && model.inv_send_next < model.invs.size() && !model.inv_send_pause) begin
        inv_index = model.inv_send_next;
        inv_req_valid <= 1'b1;
        inv_req_data <= model.inv_data(inv_index);
      end
    end else begin
      // descriptor reads
      if (dr_req_valid && dr_req_ready) model.dr_request(dr_req_data);
      if (dr_req_valid && dr_req_ready && model.queue_of_address(dr_req_data[63:0]) == model.trace_queue)
        model.info($sformatf("trace: dr_req %h", dr_req_data));
      if (dr_rsp_valid && dr_rsp_ready) model.beat_taken(model.dr_pending.pop_front());
      dr_req_ready <= model.chance(model.dr_ready_pct);
      if (!(dr_rsp_valid && !dr_rsp_ready)) begin
        if (model.dr_pending.size() > 0 && model.dr_pending[0].t_due <= model.cycle &&
            !model.dr_pause && model.chance(model.dr_rsp_pct)) begin
          dr_rsp_valid <= 1'b1;
          dr_rsp_data <= model.dr_beat(model.dr_pending[0].addr);
        end else begin
          dr_rsp_valid <= 1'b0;
        end
      end

      // translations
      if (tr_req_valid && tr_req_ready) model.tr_request(tr_req_data);
      if (tr_req_valid && tr_req_ready && int'(tr_req_data[TR_QID_LSB +: 8]) == model.trace_queue)
        model.info($sformatf("trace: tr_req %h", tr_req_data));
      if (tr_cpl_valid && tr_cpl_ready) begin
        if (cpl_tag == -2) begin
          model.stray_taken(tr_cpl_data);
        end else begin
          pick = model.tr_find_tag(cpl_tag);
          if (pick >= 0) model.tr_delivered(pick);
        end
        cpl_tag = -1;
      end
      tr_req_ready <= model.chance(model.tr_ready_pct);
      model.tr_generate();
      if (!(tr_cpl_valid && !tr_cpl_ready)) begin
        pick = model.tr_pick();
        if (pick >= 0 && model.chance(model.tr_cpl_pct)) begin
          cpl_tag = model.tr_pending[pick].tag;
          tr_cpl_valid <= 1'b1;
          tr_cpl_data <= model.tr_pending[pick].data;
        end else if (model.spurious_tag >= 0 && !model.tag_busy[model.spurious_tag]) begin
          // a completion for a tag that is not outstanding, which the engine ignores
          cpl_tag = -2;
          tr_cpl_valid <= 1'b1;
          tr_cpl_data <= {model.stray_data[127:7], 7'(model.spurious_tag)};
          model.spurious_tag = -1;
          // the waiting request is taken in the completion's cycle
          if (model.stray_with_request) begin
            tr_req_ready <= 1'b1;
            model.tr_ready_pct = 100;
            model.stray_with_request = 0;
          end
        end else begin
          tr_cpl_valid <= 1'b0;
        end
      end

      // invalidations, in the order the host issued them
      if (inv_req_valid && inv_req_ready) begin
        model.inv_accepted(inv_index);
        model.inv_send_next++;
      end
      if (inv_cpl_valid && inv_cpl_ready) model.inv_cpl(inv_cpl_data);
      inv_cpl_ready <= model.chance(model.inv_cpl_pct) && !model.inv_cpl_pause;
      if (!(inv_req_valid && !inv_req_ready)) begin
        if (model.inv_send_next < model.invs.size() && !model.inv_send_pause) begin
          inv_index = model.inv_send_next;
          inv_req_valid <= 1'b1;
          inv_req_data <= model.inv_data(inv_index);
        end else begin
          inv_req_valid <= 1'b0;
        end
      end
    end
  end

endmodule

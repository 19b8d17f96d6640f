// Top registers behind hop 0 of the register ring
module rbp_top_regs
  import rbp_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             req_valid,
  input  logic [11:0]      req_addr,
  output logic             rsp_valid,
  output logic [31:0]      rsp_rdata,
  output logic             rsp_error,
  input  logic [SLOTS-1:0] gathering,
  input  logic             core_in_reset
);

  // Writes to these read-only registers are accepted and ignored.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      rsp_error <= 1'b0;
      rsp_rdata <= '0;
      unique case (req_addr)
        REG_RBP_ID: begin
          rsp_rdata <= RBP_ID_VALUE;
        end
        REG_RBP_STATUS: begin
          rsp_rdata[SLOTS-1:0] <= gathering;
          rsp_rdata[8]         <= core_in_reset;
        end
        default: begin
          rsp_error <= 1'b1;
        end
      endcase
    end
  end

endmodule

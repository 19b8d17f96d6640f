// Flop FIFO, one clock gate per entry
module xta_fifo #(
  parameter int unsigned WIDTH = 8,
  parameter int unsigned DEPTH = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    flush,
  input  logic                    push,
  input  logic [WIDTH-1:0]        push_data,
  input  logic                    pop,
  output logic [WIDTH-1:0]        head,
  output logic [$clog2(DEPTH):0]  count
);

  localparam int unsigned POINTER_WIDTH = $clog2(DEPTH);
  localparam int unsigned COUNT_WIDTH   = POINTER_WIDTH + 1;

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [WIDTH-1:0]         entry [DEPTH];

  // storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    xta_gated_register #(
      .WIDTH (WIDTH)
    ) u_entry (
      .clk     (clk),
      .enable  (push && write_pointer == POINTER_WIDTH'(i)),
      .scan_en (scan_en),
      .d       (push_data),
      .q       (entry[i])
    );
  end

  assign head = entry[read_pointer];

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
    end
  end

endmodule

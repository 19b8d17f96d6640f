// Translation tag pool
//
// A tag is in use from its miss until its entry is on the bus. Two free tags
// are found ahead of time, the lowest and the highest, from the previous
// cycle's in-use bits. Only the tag taken in the previous cycle can be stale
// in them, so one of the two is always good while at least two tags were
// free. The lookup pipeline keeps that margin through tag_room.
module xta_tag_pool
  import rbp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 alloc,
  input  logic                 free,
  input  logic [TAG_WIDTH-1:0] free_tag,
  input  logic [1:0]           in_flight,
  output logic [TAG_WIDTH-1:0] alloc_tag,
  output logic                 tag_room,
  output logic [TAGS-1:0]      in_use,
  output logic [7:0]           in_use_count
);

  logic [TAGS-1:0]      free_bits;
  logic [TAGS-1:0]      free_reversed;
  logic [TAG_WIDTH-1:0] low_index;
  logic [TAG_WIDTH-1:0] high_reversed;
  logic [TAG_WIDTH-1:0] low_tag;
  logic [TAG_WIDTH-1:0] high_tag;
  logic                 last_valid;
  logic [TAG_WIDTH-1:0] last_tag;

  assign free_bits = ~in_use;

  for (genvar t = 0; t < TAGS; t++) begin : g_reverse
    assign free_reversed[t] = free_bits[TAGS-1-t];
  end

  xta_find_first #(
    .WIDTH (TAGS)
  ) u_find_low (
    .bits  (free_bits),
    .index (low_index)
  );

  xta_find_first #(
    .WIDTH (TAGS)
  ) u_find_high (
    .bits  (free_reversed),
    .index (high_reversed)
  );

  // candidates
  always_ff @(posedge clk) begin
    low_tag  <= low_index;
    high_tag <= ~high_reversed;
  end

  assign alloc_tag = (last_valid && last_tag == low_tag) ? high_tag : low_tag;
  assign tag_room  = 32'(in_use_count) + 32'(in_flight) + 2 <= TAGS;

  // in-use bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_use       <= '0;
      in_use_count <= '0;
      last_valid   <= 1'b0;
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        if (alloc && alloc_tag == TAG_WIDTH'(t)) begin
          in_use[t] <= 1'b1;
        end else if (free && free_tag == TAG_WIDTH'(t)) begin
          in_use[t] <= 1'b0;
        end
      end
      in_use_count <= in_use_count + 8'(alloc) - 8'(free);
      last_valid   <= alloc;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      last_tag <= alloc_tag;
    end
  end

endmodule

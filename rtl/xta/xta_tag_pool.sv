// Translation tag pool
//
// A tag is in use from its miss until its entry is on the bus (or, for a
// discarded completion, until its repeated request completes). The next free
// tag is found one cycle ahead from the in-use bits with this cycle's
// allocation already set, so it is never stale. A tag freed in cycle t is
// offered from cycle t + 2, which the room count allows for because a lookup
// issued in cycle t allocates in cycle t + 2 at the earliest.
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

  logic [TAGS-1:0]      alloc_mask;
  logic [TAGS-1:0]      free_mask;
  logic [TAGS-1:0]      taken;
  logic [TAG_WIDTH-1:0] next_tag;

  assign alloc_mask = alloc ? (TAGS'(1) << alloc_tag) : '0;
  assign free_mask  = free ? (TAGS'(1) << free_tag) : '0;
  assign taken      = in_use | alloc_mask;

  xta_find_first #(
    .WIDTH (TAGS)
  ) u_find (
    .bits  (~taken),
    .index (next_tag)
  );

  always_ff @(posedge clk) begin
    alloc_tag <= next_tag;
  end

  // every lookup in L1 or L2 may still take a tag
  assign tag_room = 32'(in_use_count) + 32'(in_flight) < TAGS;

  // in-use bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_use       <= '0;
      in_use_count <= '0;
    end else begin
      in_use       <= taken & ~free_mask;
      in_use_count <= in_use_count + 8'(alloc) - 8'(free);
    end
  end

endmodule

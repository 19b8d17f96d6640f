// Device translation cache
//
// 64 sets of four ways, ways 0 and 1 in SRAM A and ways 2 and 3 in SRAM B.
// Lookups own the port. Fills and purge steps are read-modify-writes that
// start in a cycle without a lookup and write in the next cycle, from the
// SRAM output, which blocks a lookup for that one cycle. A fill writes the
// way that already holds its page and PASID, else the set's round-robin
// victim. A purge step or a fill that has waited 8 cycles is forced ahead of
// the lookups. After every core reset all 64 sets are written invalid before
// any lookup.
module xta_dtc
  import rbp_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // lookups
  input  logic                             lookup_read,
  input  logic [5:0]                       lookup_set,
  output logic [255:0]                     rdata_a,
  output logic [255:0]                     rdata_b,
  output logic                             blocked,
  output logic                             clear_busy,
  output logic                             write_pending,

  // fills
  input  logic                             fill_push,
  input  logic [PAGE_WIDTH-1:0]            fill_page,
  input  logic [PASID_WIDTH-1:0]           fill_pasid,
  input  logic                             fill_pasid_valid,
  input  logic                             fill_global,
  input  logic [FRAME_WIDTH-1:0]           fill_frame,
  input  logic                             fill_hold,
  input  logic                             fill_flush,

  // purge
  input  logic [SLOTS-1:0]                 purge_pending,
  input  logic [SLOTS-1:0][PAGE_WIDTH-1:0] slot_page,
  input  logic [SLOTS-1:0][PAGE_WIDTH-1:0] slot_mask,
  output logic                             purge_done,
  output logic [SLOT_WIDTH-1:0]            purge_done_slot
);

  localparam int unsigned SETS       = 64;
  localparam int unsigned FILL_DEPTH = 4;
  localparam int unsigned FORCE_WAIT = 8;

  typedef struct packed {
    logic [FRAME_WIDTH-1:0] frame;
    logic                   global_flag;
    logic                   pasid_valid;
    logic [PASID_WIDTH-1:0] pasid;
    logic [PAGE_WIDTH-1:0]  page;
  } fill_t;

  // fill queue
  fill_t      fill_in;
  fill_t      fill_head;
  logic [2:0] fill_count;
  logic       fill_read;
  logic       fill_write;

  assign fill_in.frame       = fill_frame;
  assign fill_in.global_flag = fill_global;
  assign fill_in.pasid_valid = fill_pasid_valid;
  assign fill_in.pasid       = fill_pasid;
  assign fill_in.page        = fill_page;

  // a fill that finds the queue full is dropped
  xta_fifo #(
    .WIDTH ($bits(fill_t)),
    .DEPTH (FILL_DEPTH)
  ) u_fill_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .flush     (fill_flush),
    .push      (fill_push && fill_count != 3'(FILL_DEPTH)),
    .push_data (fill_in),
    .pop       (fill_write),
    .head      (fill_head),
    .count     (fill_count)
  );

  // purge engine
  logic                  purge_active;
  logic [SLOT_WIDTH-1:0] purge_slot;
  logic [5:0]            purge_count;
  logic [3:0]            purge_wait;
  logic [SLOT_WIDTH-1:0] next_slot;
  logic [PAGE_WIDTH-1:0] purge_page;
  logic [PAGE_WIDTH-1:0] purge_mask;
  logic [5:0]            purge_set;
  logic                  purge_read;
  logic                  purge_write;
  logic                  force_step;
  logic [3:0]            fill_wait;
  logic                  force_fill;
  logic                  free_cycle;
  logic                  fill_ready;
  logic                  fill_first;

  assign purge_page = slot_page[purge_slot];
  assign purge_mask = slot_mask[purge_slot];

  // only the sets that the range can occupy
  assign purge_set  = (purge_page[5:0] & ~purge_mask[5:0]) | purge_count;
  assign force_step = purge_wait == 4'(FORCE_WAIT);
  assign force_fill = fill_wait == 4'(FORCE_WAIT);

  always_comb begin
    next_slot = '0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (purge_pending[k]) begin
        next_slot = SLOT_WIDTH'(k);
      end
    end
  end

  // port
  logic             write_purge;
  logic [5:0]       write_set;
  logic [1:0]       write_way;
  logic [5:0]       clear_set;
  logic [1:0]       victim [SETS];
  logic [1:0]       victim_way;
  logic [3:0]       holder;
  logic [1:0]       holder_way;
  logic             held;
  logic             ce_a;
  logic             ce_b;
  logic             we_a;
  logic             we_b;
  logic [5:0]       addr;
  logic [255:0]     wdata_a;
  logic [255:0]     wdata_b;
  logic [127:0]     fill_word;
  logic [3:0][127:0] way;
  logic [3:0][127:0] purged_way;

  // A forced fill goes ahead of a purge step unless that step is forced too.
  assign free_cycle  = !clear_busy && !write_pending && !lookup_read;
  assign fill_ready  = fill_count != '0 && !fill_hold;
  assign fill_first  = fill_ready && (!purge_active || (force_fill && !force_step));
  assign blocked     = clear_busy || write_pending || force_step || force_fill;
  assign purge_read  = free_cycle && purge_active && !fill_first;
  assign fill_read   = free_cycle && fill_first;
  assign purge_write = write_pending && write_purge;
  assign fill_write  = write_pending && !write_purge;

  always_comb begin
    fill_word                                  = '0;
    fill_word[WAY_VALID_BIT]                   = 1'b1;
    fill_word[WAY_TAG_LSB +: WAY_TAG_WIDTH]    = fill_head.page[PAGE_WIDTH-1:6];
    fill_word[WAY_PASID_LSB +: PASID_WIDTH]    = fill_head.pasid;
    fill_word[WAY_PASID_V_BIT]                 = fill_head.pasid_valid;
    fill_word[WAY_GLOBAL_BIT]                  = fill_head.global_flag;
    fill_word[WAY_WRITE_BIT]                   = 1'b1;
    fill_word[WAY_FRAME_LSB +: FRAME_WIDTH]    = fill_head.frame;
  end

  // purge write: clear the valid bit of every way in the range, any PASID
  assign way[0] = rdata_a[127:0];
  assign way[1] = rdata_a[255:128];
  assign way[2] = rdata_b[127:0];
  assign way[3] = rdata_b[255:128];

  for (genvar w = 0; w < 4; w++) begin : g_purge
    logic in_range;

    assign in_range = ((way[w][WAY_TAG_LSB +: WAY_TAG_WIDTH] ^ purge_page[PAGE_WIDTH-1:6])
                    & ~purge_mask[PAGE_WIDTH-1:6]) == '0;

    always_comb begin
      purged_way[w]                = way[w];
      purged_way[w][WAY_VALID_BIT] = way[w][WAY_VALID_BIT] && !in_range;
    end
  end

  // a way that already holds the fill's page and PASID
  for (genvar w = 0; w < 4; w++) begin : g_holder
    assign holder[w] = way[w][WAY_VALID_BIT]
                    && way[w][WAY_TAG_LSB +: WAY_TAG_WIDTH] == fill_head.page[PAGE_WIDTH-1:6]
                    && way[w][WAY_PASID_LSB +: PASID_WIDTH] == fill_head.pasid
                    && way[w][WAY_PASID_V_BIT] == fill_head.pasid_valid;
  end

  always_comb begin
    holder_way = '0;
    for (int w = 3; w >= 0; w--) begin
      if (holder[w]) begin
        holder_way = 2'(w);
      end
    end
  end

  assign held       = |holder;
  assign victim_way = victim[write_set];
  assign write_way  = held ? holder_way : victim_way;

  always_comb begin
    ce_a    = 1'b0;
    ce_b    = 1'b0;
    we_a    = 1'b0;
    we_b    = 1'b0;
    addr    = lookup_set;
    wdata_a = {purged_way[1], purged_way[0]};
    wdata_b = {purged_way[3], purged_way[2]};
    if (clear_busy) begin
      ce_a    = 1'b1;
      ce_b    = 1'b1;
      we_a    = 1'b1;
      we_b    = 1'b1;
      addr    = clear_set;
      wdata_a = '0;
      wdata_b = '0;
    end else if (write_pending) begin
      addr = write_set;
      if (write_purge) begin
        ce_a = 1'b1;
        ce_b = 1'b1;
        we_a = 1'b1;
        we_b = 1'b1;
      end else begin
        ce_a = !write_way[1];
        ce_b = write_way[1];
        we_a = !write_way[1];
        we_b = write_way[1];
        if (write_way[0]) begin
          wdata_a = {fill_word, way[0]};
          wdata_b = {fill_word, way[2]};
        end else begin
          wdata_a = {way[1], fill_word};
          wdata_b = {way[3], fill_word};
        end
      end
    end else if (lookup_read) begin
      ce_a = 1'b1;
      ce_b = 1'b1;
    end else if (purge_read) begin
      ce_a = 1'b1;
      ce_b = 1'b1;
      addr = purge_set;
    end else if (fill_read) begin
      ce_a = 1'b1;
      ce_b = 1'b1;
      addr = fill_head.page[5:0];
    end
  end

  rbp_sram_64x256 u_sram_a (
    .clk   (clk),
    .ce    (ce_a),
    .we    (we_a),
    .addr  (addr),
    .wdata (wdata_a),
    .rdata (rdata_a)
  );

  rbp_sram_64x256 u_sram_b (
    .clk   (clk),
    .ce    (ce_b),
    .we    (we_b),
    .addr  (addr),
    .wdata (wdata_b),
    .rdata (rdata_b)
  );

  // sequencing
  assign purge_done      = purge_write && purge_count == purge_mask[5:0];
  assign purge_done_slot = purge_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy    <= 1'b1;
      clear_set     <= '0;
      write_pending <= 1'b0;
      purge_active  <= 1'b0;
      purge_wait    <= '0;
      fill_wait     <= '0;
    end else begin
      if (clear_busy) begin
        clear_set <= clear_set + 6'd1;
        if (clear_set == 6'(SETS - 1)) begin
          clear_busy <= 1'b0;
        end
      end
      write_pending <= purge_read || fill_read;
      if (purge_done) begin
        purge_active <= 1'b0;
      end else if (!purge_active && |purge_pending) begin
        purge_active <= 1'b1;
      end
      if (purge_read || !purge_active) begin
        purge_wait <= '0;
      end else if (!force_step) begin
        purge_wait <= purge_wait + 4'd1;
      end
      if (fill_read || !fill_ready) begin
        fill_wait <= '0;
      end else if (!force_fill) begin
        fill_wait <= fill_wait + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!purge_active) begin
      purge_slot <= next_slot;
    end
    if (purge_done || !purge_active) begin
      purge_count <= '0;
    end else if (purge_write) begin
      purge_count <= purge_count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (purge_read || fill_read) begin
      write_purge <= purge_read;
      write_set   <= addr;
    end
  end

  // round-robin victim per set, reset by the clear, moved on only when used
  always_ff @(posedge clk) begin
    if (clear_busy) begin
      victim[clear_set] <= '0;
    end else if (fill_write && !held) begin
      victim[write_set] <= victim_way + 2'd1;
    end
  end

endmodule

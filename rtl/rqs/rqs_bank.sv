// One entry bank with its write buffer and port arbitration
//
// The bank is a single-port 256x128 SRAM. A consume read always takes the port.
// In other cycles the walker goes ahead of the two-entry write buffer, except
// that a write which has been refused for 4 cycles goes first, and when both
// have been refused for 4 cycles they take turns. A requester refused for 4
// cycles reports itself starved so that the slice raises cons_req_hold. The
// effects of a write (pop, flags, credit) are applied in the cycle after it.
module rqs_bank
  import rbp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   push,
  input  logic [7:0]             push_row,
  input  logic                   push_lap,
  input  logic [ENTRY_WIDTH-1:0] push_data,

  input  logic                   consume_read,
  input  logic [7:0]             consume_row,

  input  logic                   walk_request,
  input  logic [7:0]             walk_row,
  output logic                   walk_grant,

  output logic [ENTRY_WIDTH-1:0] read_data,
  output logic                   pop,
  output logic [7:0]             pop_row,
  output logic                   pop_lap,
  output logic [1:0]             count_next,
  output logic                   starved
);

  localparam logic [2:0] STARVE_WAIT = 3'd4;

  logic                   reset_n;
  logic [1:0]             entry_valid;
  logic [7:0]             entry_row  [2];
  logic                   entry_lap  [2];
  logic [ENTRY_WIDTH-1:0] entry_data [2];
  logic                   write_pointer;
  logic                   read_pointer;
  logic                   candidate;
  logic                   write_pending;
  logic                   choose_write;
  logic                   choose_walk;
  logic                   write_grant;
  logic                   walk_starved;
  logic                   write_starved;
  logic [2:0]             walk_wait;
  logic [2:0]             write_wait;
  logic                   write_turn;
  logic                   sram_ce;
  logic                   sram_we;
  logic [7:0]             sram_addr;

  // reset stage
  (* keep *)
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // candidate write
  assign candidate     = read_pointer ^ pop;
  assign write_pending = entry_valid[candidate];

  // port arbitration
  assign walk_starved  = (walk_wait == STARVE_WAIT);
  assign write_starved = (write_wait == STARVE_WAIT);
  assign starved       = walk_starved | write_starved;

  assign choose_write = write_pending
                      & (~walk_request
                         | (write_starved & ~walk_starved)
                         | (write_starved & walk_starved & write_turn));
  assign choose_walk  = walk_request & ~choose_write;
  assign write_grant  = choose_write & ~consume_read;
  assign walk_grant   = choose_walk & ~consume_read;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_wait  <= '0;
      write_wait <= '0;
      write_turn <= 1'b0;
    end else begin
      if (walk_request & ~walk_grant) begin
        walk_wait <= walk_starved ? walk_wait : walk_wait + 3'd1;
      end else begin
        walk_wait <= '0;
      end
      if (write_pending & ~write_grant) begin
        write_wait <= write_starved ? write_wait : write_wait + 3'd1;
      end else begin
        write_wait <= '0;
      end
      if (walk_starved & write_starved & (walk_grant | write_grant)) begin
        write_turn <= ~write_turn;
      end
    end
  end

  // SRAM port
  assign sram_ce   = consume_read | choose_write | choose_walk;
  assign sram_we   = write_grant;
  assign sram_addr = consume_read ? consume_row
                   : choose_write ? entry_row[candidate]
                   : walk_row;

  rbp_sram_256x128 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (entry_data[candidate]),
    .rdata (read_data)
  );

  // write buffer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pop           <= 1'b0;
      entry_valid   <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      pop <= write_grant;
      if (pop) begin
        entry_valid[read_pointer] <= 1'b0;
        read_pointer              <= ~read_pointer;
      end
      if (push) begin
        entry_valid[write_pointer] <= 1'b1;
        write_pointer              <= ~write_pointer;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic                   entry_clk;
    logic [7:0]             row_q;
    logic                   lap_q;
    logic [ENTRY_WIDTH-1:0] data_q;

    assign entry_row[i]  = row_q;
    assign entry_lap[i]  = lap_q;
    assign entry_data[i] = data_q;

    rbp_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (push & (write_pointer == 1'(i))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      row_q  <= push_row;
      lap_q  <= push_lap;
      data_q <= push_data;
    end
  end

  assign pop_row    = entry_row[read_pointer];
  assign pop_lap    = entry_lap[read_pointer];
  assign count_next = 2'(entry_valid[0]) + 2'(entry_valid[1]) - 2'(pop) + 2'(push);

endmodule

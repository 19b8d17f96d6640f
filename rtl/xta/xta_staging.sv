// Descriptor staging FIFO
//
// Eight descriptors wait here for their DTC lookup. An entry is issued to the
// lookup pipeline from the issue pointer and stays until it retires two
// cycles later, so the pipeline reads its fields from here instead of
// carrying them.
module xta_staging
  import rbp_pkg::*;
#(
  parameter  int unsigned QUEUES_PER_SLICE = rbp_pkg::QUEUES_PER_SLICE,
  localparam int unsigned LQ_WIDTH         = $clog2(QUEUES_PER_SLICE)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // write port
  input  logic                     push,
  input  logic [1:0]               push_slice,
  input  logic [LQ_WIDTH-1:0]      push_lq,
  input  logic [INDEX_WIDTH-1:0]   push_index,
  input  logic [PAGE_WIDTH-1:0]    push_page,
  input  logic [OFFSET_WIDTH-1:0]  push_offset,
  input  logic [LENGTH_WIDTH-1:0]  push_length,
  input  logic [PASID_WIDTH-1:0]   push_pasid,
  input  logic                     push_pasid_valid,
  output logic                     space,
  output logic                     space_next,

  // issue port
  input  logic                     issue,
  output logic                     issue_valid,
  output logic [2:0]               issue_index,
  output logic [1:0]               issue_slice,
  output logic [1:0]               issue_bank,
  output logic [PAGE_WIDTH-1:0]    issue_page,
  output logic [PASID_WIDTH-1:0]   issue_pasid,
  output logic                     issue_pasid_valid,

  // probe port
  input  logic [2:0]               probe_index,
  output logic [PAGE_WIDTH-1:0]    probe_page,
  output logic [PASID_WIDTH-1:0]   probe_pasid,
  output logic                     probe_pasid_valid,

  // retire port
  input  logic                     retire,
  output logic [1:0]               retire_slice,
  output logic [LQ_WIDTH-1:0]      retire_lq,
  output logic [INDEX_WIDTH-1:0]   retire_index,
  output logic [PAGE_WIDTH-1:0]    retire_page,
  output logic [OFFSET_WIDTH-1:0]  retire_offset,
  output logic [LENGTH_WIDTH-1:0]  retire_length,
  output logic [PASID_WIDTH-1:0]   retire_pasid,
  output logic                     retire_pasid_valid
);

  localparam int unsigned DEPTH = 8;

  typedef struct packed {
    logic [LQ_WIDTH-1:0]     lq;
    logic [1:0]              slice;
    logic                    pasid_valid;
    logic [PASID_WIDTH-1:0]  pasid;
    logic [INDEX_WIDTH-1:0]  index;
    logic [LENGTH_WIDTH-1:0] length;
    logic [OFFSET_WIDTH-1:0] offset;
    logic [PAGE_WIDTH-1:0]   page;
  } entry_t;

  entry_t     entry [DEPTH];
  entry_t     push_entry;
  entry_t     issue_entry;
  entry_t     probe_entry;
  entry_t     retire_entry;
  logic [3:0] write_pointer;
  logic [3:0] issue_pointer;
  logic [3:0] retire_pointer;
  logic [3:0] count;
  logic [3:0] count_next;

  assign push_entry.lq          = push_lq;
  assign push_entry.slice       = push_slice;
  assign push_entry.pasid_valid = push_pasid_valid;
  assign push_entry.pasid       = push_pasid;
  assign push_entry.index       = push_index;
  assign push_entry.length      = push_length;
  assign push_entry.offset      = push_offset;
  assign push_entry.page        = push_page;

  // storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    xta_gated_register #(
      .WIDTH ($bits(entry_t))
    ) u_entry (
      .clk     (clk),
      .enable  (push && write_pointer[2:0] == 3'(i)),
      .scan_en (scan_en),
      .d       (push_entry),
      .q       (entry[i])
    );
  end

  // pointers
  assign count      = write_pointer - retire_pointer;
  assign count_next = count + 4'(push) - 4'(retire);
  assign space      = count != 4'(DEPTH);
  assign space_next = count_next != 4'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer  <= '0;
      issue_pointer  <= '0;
      retire_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (issue) begin
        issue_pointer <= issue_pointer + 4'd1;
      end
      if (retire) begin
        retire_pointer <= retire_pointer + 4'd1;
      end
    end
  end

  // read ports
  assign issue_entry  = entry[issue_pointer[2:0]];
  assign probe_entry  = entry[probe_index];
  assign retire_entry = entry[retire_pointer[2:0]];

  assign issue_valid       = issue_pointer != write_pointer;
  assign issue_index       = issue_pointer[2:0];
  assign issue_slice       = issue_entry.slice;
  assign issue_bank        = issue_entry.index[1:0];
  assign issue_page        = issue_entry.page;
  assign issue_pasid       = issue_entry.pasid;
  assign issue_pasid_valid = issue_entry.pasid_valid;

  assign probe_page        = probe_entry.page;
  assign probe_pasid       = probe_entry.pasid;
  assign probe_pasid_valid = probe_entry.pasid_valid;

  assign retire_slice       = retire_entry.slice;
  assign retire_lq          = retire_entry.lq;
  assign retire_index       = retire_entry.index;
  assign retire_page        = retire_entry.page;
  assign retire_offset      = retire_entry.offset;
  assign retire_length      = retire_entry.length;
  assign retire_pasid       = retire_entry.pasid;
  assign retire_pasid_valid = retire_entry.pasid_valid;

endmodule

// RBP engine size, field layouts and encodings
`ifndef RBP_QUEUES_PER_SLICE
`define RBP_QUEUES_PER_SLICE 32
`endif

package rbp_pkg;

  // queues per slice, 32 or 64
  localparam int unsigned QUEUES_PER_SLICE = `RBP_QUEUES_PER_SLICE;

  // consume status codes
  localparam logic [2:0] STATUS_OK       = 3'd0;
  localparam logic [2:0] STATUS_EMPTY    = 3'd1;
  localparam logic [2:0] STATUS_REVOKED  = 3'd2;
  localparam logic [2:0] STATUS_FAULT    = 3'd3;
  localparam logic [2:0] STATUS_DISABLED = 3'd4;

  // sizes
  localparam int unsigned PAGE_WIDTH   = 36;
  localparam int unsigned FRAME_WIDTH  = 40;
  localparam int unsigned OFFSET_WIDTH = 12;
  localparam int unsigned LENGTH_WIDTH = 16;
  localparam int unsigned INDEX_WIDTH  = 16;
  localparam int unsigned PASID_WIDTH  = 20;
  localparam int unsigned TAG_WIDTH    = 7;
  localparam int unsigned TAGS         = 128;
  localparam int unsigned SLOTS        = 8;
  localparam int unsigned SLOT_WIDTH   = 3;
  localparam int unsigned BANKS        = 4;
  localparam int unsigned BANK_ROWS    = 256;
  localparam int unsigned ENTRY_WIDTH  = 128;
  localparam int unsigned RECORD_WIDTH = 128;

  // ring entry
  localparam int unsigned ENTRY_PAGE_LSB   = 0;
  localparam int unsigned ENTRY_FRAME_LSB  = 36;
  localparam int unsigned ENTRY_OFFSET_LSB = 76;
  localparam int unsigned ENTRY_LENGTH_LSB = 88;
  localparam int unsigned ENTRY_BUFID_LSB  = 104;
  localparam int unsigned ENTRY_GLOBAL_BIT = 120;
  localparam int unsigned ENTRY_FAULT_BIT  = 121;

  // invalidation broadcast in fill_data
  localparam int unsigned BCAST_PAGE_LSB    = 0;
  localparam int unsigned BCAST_MASK_LSB    = 36;
  localparam int unsigned BCAST_PASID_LSB   = 72;
  localparam int unsigned BCAST_PASID_V_BIT = 92;
  localparam int unsigned BCAST_SLOT_LSB    = 93;

  // consume record
  localparam int unsigned RECORD_ADDR_LSB   = 0;
  localparam int unsigned RECORD_ADDR_WIDTH = 52;
  localparam int unsigned RECORD_LENGTH_LSB = 52;
  localparam int unsigned RECORD_BUFID_LSB  = 68;
  localparam int unsigned RECORD_QID_LSB    = 84;
  localparam int unsigned RECORD_STATUS_LSB = 92;
  localparam int unsigned RECORD_GLOBAL_BIT = 95;

  // doorbell
  localparam int unsigned DB_QID_LSB  = 0;
  localparam int unsigned DB_TAIL_LSB = 8;

  // descriptor read request
  localparam int unsigned DR_ADDR_LSB    = 0;
  localparam int unsigned DR_PASID_LSB   = 64;
  localparam int unsigned DR_PASID_V_BIT = 84;

  // translation request
  localparam int unsigned TR_TAG_LSB     = 0;
  localparam int unsigned TR_QID_LSB     = 8;
  localparam int unsigned TR_PASID_LSB   = 16;
  localparam int unsigned TR_PASID_V_BIT = 36;
  localparam int unsigned TR_PAGE_LSB    = 40;

  // translation completion
  localparam int unsigned CPL_TAG_LSB    = 0;
  localparam int unsigned CPL_STATUS_LSB = 8;
  localparam int unsigned CPL_READ_BIT   = 10;
  localparam int unsigned CPL_WRITE_BIT  = 11;
  localparam int unsigned CPL_GLOBAL_BIT = 12;
  localparam int unsigned CPL_FRAME_LSB  = 24;

  // invalidation request and completion
  localparam int unsigned INV_ITAG_LSB    = 0;
  localparam int unsigned INV_PASID_LSB   = 8;
  localparam int unsigned INV_PASID_V_BIT = 28;
  localparam int unsigned INV_GLOBAL_BIT  = 29;
  localparam int unsigned INV_S_BIT       = 30;
  localparam int unsigned INV_PAGE_LSB    = 64;
  localparam int unsigned INVCPL_CC_LSB   = 32;

  // descriptor context word
  localparam int unsigned CTX_BASE_LSB  = 0;
  localparam int unsigned CTX_BASE_WIDTH = 52;
  localparam int unsigned CTX_LOG2_LSB  = 52;

  // DTC way
  localparam int unsigned WAY_VALID_BIT   = 0;
  localparam int unsigned WAY_TAG_LSB     = 1;
  localparam int unsigned WAY_TAG_WIDTH   = 30;
  localparam int unsigned WAY_PASID_LSB   = 31;
  localparam int unsigned WAY_PASID_V_BIT = 51;
  localparam int unsigned WAY_GLOBAL_BIT  = 52;
  localparam int unsigned WAY_WRITE_BIT   = 53;
  localparam int unsigned WAY_FRAME_LSB   = 54;

  // register ring header
  localparam int unsigned RING_RESPONSE_BIT = 31;
  localparam int unsigned RING_WRITE_BIT    = 30;
  localparam int unsigned RING_STATUS_LSB   = 28;
  localparam int unsigned RING_HOP_LSB      = 24;
  localparam int unsigned RING_ADDR_WIDTH   = 12;
  localparam logic [1:0] RING_STATUS_OK       = 2'd0;
  localparam logic [1:0] RING_STATUS_IN_RESET = 2'd1;
  localparam logic [1:0] RING_STATUS_NO_REG   = 2'd2;

  // register addresses
  localparam logic [11:0] REG_RBP_ID       = 12'h000;
  localparam logic [11:0] REG_RBP_STATUS   = 12'h001;
  localparam logic [11:0] REG_XTA_STATUS   = 12'h000;
  localparam logic [11:0] REG_XTA_CTRL     = 12'h001;
  localparam logic [11:0] REG_XTA_CTX_BASE = 12'h200;
  localparam logic [11:0] REG_SLICE_CTRL   = 12'h000;
  localparam logic [11:0] REG_SLICE_STATUS = 12'h001;
  localparam logic [11:0] REG_QUEUE_BASE   = 12'h100;
  localparam logic [31:0] RBP_ID_VALUE     = 32'h5242_5001;

  // credits
  localparam int unsigned RING_CREDITS   = 2;
  localparam int unsigned REFILL_CREDITS = 2;
  localparam int unsigned XTA_REFILL_CREDITS = 4;
  localparam int unsigned WRITE_BUFFER_DEPTH = 2;

  // spine
  localparam int unsigned SLICES              = 4;
  localparam int unsigned CHANNELS            = 2;
  localparam int unsigned RESPONSE_FIFO_DEPTH = 9;
  localparam int unsigned RING_HOP_WIDTH      = 4;

endpackage

// Shared sizes and field positions
package roc_pkg;

  localparam int NUM_COLUMNS = 6;

  // Event table entries: the occupancy bound, which is also nearest the planned cell count
  localparam int EVENT_DEPTH = 31;

  localparam int TAG_BITS = 8;
  localparam int NUMBER_BITS = 16;
  localparam int BCID_BITS = 12;
  localparam int COUNT_BITS = 7;
  localparam int MAX_HITS = 127;

  // Data and status FIFOs
  localparam int DATA_ADDR_BITS = 9;
  localparam int STATUS_ADDR_BITS = 8;

  // Trigger FIFO entry: {lost marker, number, bcid}
  localparam int TRIGGER_BITS = 1 + NUMBER_BITS + BCID_BITS;
  localparam int TRIGGER_DEPTH = 32;

  // Record: {tag, count, overflow}
  localparam int RECORD_TAG_LSB = 8;
  localparam int RECORD_COUNT_LSB = 1;

  // Gearbox
  localparam int GEARBOX_DEPTH = 16;
  localparam logic [7:0] IDLE_BYTE = 8'hBC;

  // Readout slot kinds
  localparam logic [1:0] SLOT_HEADER = 2'd0;
  localparam logic [1:0] SLOT_WORD = 2'd1;
  localparam logic [1:0] SLOT_TRAILER = 2'd2;

  // Entry flags as carried to the trailer
  localparam int FLAG_LOST = 3;
  localparam int FLAG_TIMEOUT = 2;
  localparam int FLAG_LATE = 1;
  localparam int FLAG_TABLE_FULL = 0;

  // CRC-16, x^16 + x^12 + x^5 + 1
  localparam logic [15:0] CRC_POLY = 16'h1021;
  localparam logic [15:0] CRC_INIT = 16'hFFFF;

  // Soft reset sequence, in core cycles
  localparam int SOFT_RESET_LEAD = 184;
  localparam int SOFT_RESET_LENGTH = 16;

endpackage

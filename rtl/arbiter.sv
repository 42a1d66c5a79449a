// Readout slots: header, round-robin word grants and trailer of the oldest closed event
//
// When the oldest entry is ready we take it, issue its header slot and skip its discard
// counts in the data FIFOs. Word slots then grant one column per cycle, round robin from
// column 0, until every counted word is granted, and the trailer slot frees the entry.
// A slot is issued only while the gearbox can hold it together with every slot in flight.
module arbiter
  import roc_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,

  // Supervisor
  input  logic                                       head_ready,
  input  logic [TAG_BITS-1:0]                        head_tag,
  input  logic [BCID_BITS-1:0]                       head_bcid,
  input  logic [NUM_COLUMNS-1:0][COUNT_BITS-1:0]     head_counts,
  input  logic [NUM_COLUMNS-1:0][COUNT_BITS-1:0]     head_discards,
  input  logic [NUM_COLUMNS-1:0]                     head_overflow,
  input  logic [3:0]                                 head_flags,
  input  logic [NUM_COLUMNS-1:0]                     head_reported,
  output logic                                       drain_take,
  output logic                                       drain_done,
  input  logic [NUM_COLUMNS-1:0]                     skip_valid,
  input  logic [NUM_COLUMNS-1:0][COUNT_BITS-1:0]     skip_count,

  // Data FIFOs
  output logic [NUM_COLUMNS-1:0]                     data_rd_en,
  output logic [NUM_COLUMNS-1:0][DATA_ADDR_BITS:0]   data_rd_skip,
  input  logic [NUM_COLUMNS-1:0][DATA_ADDR_BITS:0]   data_rd_level,

  // Gearbox
  input  logic [4:0]                                 gbx_wr_level,

  // Framer
  output logic                                       slot_valid,
  output logic [1:0]                                 slot_kind,
  output logic [2:0]                                 slot_column,
  output logic [TAG_BITS-1:0]                        slot_tag,
  output logic [BCID_BITS-1:0]                       slot_bcid,
  output logic [9:0]                                 slot_hits,
  output logic [NUM_COLUMNS-1:0]                     slot_overflow,
  output logic [3:0]                                 slot_flags,

  output logic                                       draining
);

  // Checks wait for a reset that the simulation has seen, since a two-state run from a random
  // start may hold the reset low from time zero without the edge that would apply it.
  bit reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  logic                                   active;
  logic [NUM_COLUMNS-1:0][COUNT_BITS-1:0] remaining;
  logic [NUM_COLUMNS-1:0]                 words_left;
  logic [NUM_COLUMNS-1:0]                 last_grant;
  logic [3:0]                             slot_later;

  // Credits: gearbox level plus the slots in E0 to E4
  logic [2:0] in_flight;
  logic [5:0] committed;
  logic       credit_ok;

  assign in_flight = 3'(slot_valid) + 3'(slot_later[0]) + 3'(slot_later[1]) + 3'(slot_later[2]) + 3'(slot_later[3]);
  assign committed = 6'(gbx_wr_level) + 6'(in_flight);
  assign credit_ok = committed < 6'(GEARBOX_DEPTH);

  // Round robin after the last granted column
  logic [NUM_COLUMNS-1:0] request;
  logic [NUM_COLUMNS-1:0] done_mask;
  logic [NUM_COLUMNS-1:0] after_last;
  logic [NUM_COLUMNS-1:0] pool;
  logic [NUM_COLUMNS-1:0] grant;
  logic [2:0]             grant_column;

  for (genvar c = 0; c < NUM_COLUMNS; c++) begin : g_request
    assign words_left[c] = remaining[c] != '0;
    assign request[c] = words_left[c] & (data_rd_level[c] != '0);
  end

  assign done_mask = (last_grant << 1) - 1'b1;
  assign after_last = request & ~done_mask;
  assign pool = (after_last != '0) ? after_last : request;
  assign grant = pool & (~pool + 1'b1);

  always_comb begin
    grant_column = '0;
    for (int c = 0; c < NUM_COLUMNS; c++) begin
      if (grant[c]) begin
        grant_column = 3'(c);
      end
    end
  end

  // Slot decision
  logic start;
  logic issue_word;
  logic finish;

  assign start = ~active & head_ready & credit_ok;
  assign issue_word = active & credit_ok & (request != '0);
  assign finish = active & credit_ok & (words_left == '0);

  assign drain_take = start;
  assign drain_done = finish;
  assign draining = active;

  // Header hit count
  logic [9:0] hit_total;

  always_comb begin
    hit_total = '0;
    for (int c = 0; c < NUM_COLUMNS; c++) begin
      hit_total = hit_total + 10'(head_counts[c]);
    end
  end

  // E0 registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active     <= 1'b0;
      remaining  <= '0;
      last_grant <= '0;
      data_rd_en <= '0;
      slot_valid <= 1'b0;
      slot_later <= '0;
    end else begin
      active <= (active & ~finish) | start;
      if (start) begin
        remaining  <= head_counts;
        last_grant <= NUM_COLUMNS'(1) << (NUM_COLUMNS - 1);
      end else if (issue_word) begin
        for (int c = 0; c < NUM_COLUMNS; c++) begin
          remaining[c] <= remaining[c] - COUNT_BITS'(grant[c]);
        end
        last_grant <= grant;
      end
      data_rd_en <= issue_word ? grant : '0;
      slot_valid <= start | issue_word | finish;
      slot_later <= {slot_later[2:0], slot_valid};
    end
  end

  always_ff @(posedge clk) begin
    slot_kind <= start ? SLOT_HEADER : (finish ? SLOT_TRAILER : SLOT_WORD);
    slot_column <= grant_column;
    if (start) begin
      slot_tag  <= head_tag;
      slot_bcid <= head_bcid;
      slot_hits <= hit_total;
    end
    if (finish) begin
      slot_overflow <= head_overflow;
      slot_flags    <= head_flags;
    end
  end

  // Discards at drain start merged with the supervisor's skips
  for (genvar c = 0; c < NUM_COLUMNS; c++) begin : g_skip
    logic [COUNT_BITS-1:0] discard;
    logic [COUNT_BITS-1:0] late_skip;

    assign discard = start ? head_discards[c] : '0;
    assign late_skip = skip_valid[c] ? skip_count[c] : '0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        data_rd_skip[c] <= '0;
      end else begin
        data_rd_skip[c] <= (DATA_ADDR_BITS + 1)'(discard) + (DATA_ADDR_BITS + 1)'(late_skip);
      end
    end
  end

  // Grant invariants
  for (genvar c = 0; c < NUM_COLUMNS; c++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !data_rd_en[c] || $past(active && remaining[c] != '0));
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !data_rd_en[c] || (slot_valid && slot_kind == SLOT_WORD && slot_column == 3'(c)));
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(active && remaining[c] != '0) || data_rd_level[c] != '0);
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(data_rd_en[c] && data_rd_skip[c] != '0));
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(drain_take && head_counts[c] != '0) || head_reported[c]);
  end

endmodule

// Trigger control: numbers each trigger, stamps it with the bunch counter and passes both to the core clock
// through one 32-entry FIFO of gated flip-flop banks. A trigger that finds the FIFO full is lost. Once the
// FIFO has room again with no trigger to write, a marker entry carries the newest lost number, so that the
// table allocates the lost numbers without waiting for a later trigger. The trigger count also crosses
// alone in Gray code as issued, for record classes only. busy is a bunch-domain register raised by the
// reset sequence and by the status and trigger FIFO levels against their thresholds.
module trig_ctrl
  import roc_pkg::*;
(
  input  logic                                  clk_bunch,
  input  logic                                  bunch_rst_n,
  input  logic                                  dp_bunch_rst_n,
  input  logic                                  scan_en,
  input  logic                                  trigger,
  input  logic                                  bcr,

  input  logic                                  force_busy,
  input  logic [NUM_COLUMNS-1:0][STATUS_ADDR_BITS:0] status_wr_level,
  input  logic [STATUS_ADDR_BITS:0]             status_threshold,
  input  logic [5:0]                            trigger_threshold,
  output logic                                  busy,

  input  logic                                  clk_core,
  input  logic                                  core_rst_n,
  input  logic                                  dp_core_rst_n,
  input  logic                                  trig_rd_en,
  output logic [TRIGGER_BITS-1:0]               trig_rd_data,
  output logic                                  trig_empty,
  output logic [NUMBER_BITS-1:0]                issued
);

  // Checks wait for a reset that the simulation has seen, since a two-state run from a random
  // start may hold the reset low from time zero without the edge that would apply it.
  bit reset_seen = 1'b0;

  always @(posedge clk_core or negedge dp_core_rst_n) begin
    if (!dp_core_rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  localparam int PTR_BITS = $clog2(TRIGGER_DEPTH) + 1;
  localparam int INDEX_BITS = PTR_BITS - 1;

  function automatic logic [NUMBER_BITS-1:0] gray_to_binary(input logic [NUMBER_BITS-1:0] gray);
    logic [NUMBER_BITS-1:0] binary;
    binary[NUMBER_BITS-1] = gray[NUMBER_BITS-1];
    for (int i = NUMBER_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // Input registers
  logic trigger_q;
  logic bcr_q;

  always_ff @(posedge clk_bunch or negedge bunch_rst_n) begin
    if (!bunch_rst_n) begin
      trigger_q <= 1'b0;
      bcr_q     <= 1'b0;
    end else begin
      trigger_q <= trigger;
      bcr_q     <= bcr;
    end
  end

  // Bunch and trigger counters
  // bcid is the counter's value for the cycle held in trigger_q and bcr_q, so a trigger
  // sampled together with bcr gets 0. The Gray count is taken from the next count, one
  // bunch edge ahead of the FIFO pointer, so issued always covers every trigger popped.
  logic [BCID_BITS-1:0]   bunch_count;
  logic [BCID_BITS-1:0]   bcid;
  logic [NUMBER_BITS-1:0] trigger_count;
  logic [NUMBER_BITS-1:0] trigger_count_next;
  logic [NUMBER_BITS-1:0] trigger_gray;

  assign bcid = bcr_q ? '0 : bunch_count + BCID_BITS'(1);
  assign trigger_count_next = trigger_count + NUMBER_BITS'(trigger_q);

  always_ff @(posedge clk_bunch or negedge bunch_rst_n) begin
    if (!bunch_rst_n) begin
      bunch_count   <= '0;
      trigger_count <= '0;
      trigger_gray  <= '0;
    end else begin
      bunch_count   <= bcid;
      trigger_count <= trigger_count_next;
      trigger_gray  <= trigger_count_next ^ (trigger_count_next >> 1);
    end
  end

  // Trigger FIFO storage
  logic [TRIGGER_BITS-1:0] entry [TRIGGER_DEPTH];
  logic [PTR_BITS-1:0]     wr_ptr;
  logic                    write;
  logic                    write_marker;
  logic [NUMBER_BITS-1:0]  entry_number;

  // Every trigger since the newest lost one was lost too, so the marker takes the number before this one.
  assign entry_number = write_marker ? trigger_count - 1'b1 : trigger_count;

  for (genvar i = 0; i < TRIGGER_DEPTH; i++) begin : g_entry
    logic                    entry_clk;
    logic [TRIGGER_BITS-1:0] word;

    clock_gate u_gate (
      .clk         (clk_bunch),
      .enable      (write && wr_ptr[INDEX_BITS-1:0] == INDEX_BITS'(i)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {write_marker, entry_number, bcid};
    end

    assign entry[i] = word;
  end

  // Trigger FIFO write side
  // write_open rises one edge after the datapath reset ends, so nothing is written in reset.
  logic                write_open;
  logic                write_trigger;
  logic                lost_pending;
  logic [PTR_BITS-1:0] wr_ptr_next;
  logic [PTR_BITS-1:0] wr_gray;
  logic [PTR_BITS-1:0] rd_gray;
  logic [PTR_BITS-1:0] rd_gray_synced;
  logic [PTR_BITS-1:0] trigger_level;
  logic                trigger_full;

  assign write_trigger = trigger_q && write_open && !trigger_full;
  assign write_marker = lost_pending && !trigger_q && !trigger_full;
  assign write = write_trigger || write_marker;
  assign wr_ptr_next = wr_ptr + PTR_BITS'(write);
  assign trigger_level = wr_ptr_next - PTR_BITS'(gray_to_binary(NUMBER_BITS'(rd_gray_synced)));

  always_ff @(posedge clk_bunch or negedge dp_bunch_rst_n) begin
    if (!dp_bunch_rst_n) begin
      write_open   <= 1'b0;
      lost_pending <= 1'b0;
      wr_ptr       <= '0;
      wr_gray      <= '0;
      trigger_full <= 1'b0;
    end else begin
      write_open   <= 1'b1;
      lost_pending <= (lost_pending || (trigger_q && write_open && trigger_full)) && !write;
      wr_ptr       <= wr_ptr_next;
      wr_gray      <= wr_ptr ^ (wr_ptr >> 1);
      trigger_full <= trigger_level == PTR_BITS'(TRIGGER_DEPTH);
    end
  end

  sync_2ff #(.WIDTH(PTR_BITS)) u_rd_ptr_sync (
    .clk   (clk_bunch),
    .rst_n (dp_bunch_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_synced)
  );

  // Trigger FIFO read side
  // trig_rd_data and trig_empty are registers that already show the head after a pop.
  // While the FIFO holds a head, the data register loads the entry behind it on a pop, so
  // the late trig_rd_en only chooses between loading and holding.
  logic [PTR_BITS-1:0]   rd_ptr;
  logic [PTR_BITS-1:0]   rd_ptr_next;
  logic [PTR_BITS-1:0]   wr_gray_synced;
  logic [PTR_BITS-1:0]   wr_ptr_at_reader;
  logic [INDEX_BITS-1:0] next_head;
  logic                  pop;

  assign pop = trig_rd_en && !trig_empty;
  assign rd_ptr_next = rd_ptr + PTR_BITS'(pop);
  assign wr_ptr_at_reader = PTR_BITS'(gray_to_binary(NUMBER_BITS'(wr_gray_synced)));
  assign next_head = rd_ptr[INDEX_BITS-1:0] + INDEX_BITS'(!trig_empty);

  always_ff @(posedge clk_core or negedge dp_core_rst_n) begin
    if (!dp_core_rst_n) begin
      rd_ptr     <= '0;
      rd_gray    <= '0;
      trig_empty <= 1'b1;
    end else begin
      rd_ptr     <= rd_ptr_next;
      rd_gray    <= rd_ptr ^ (rd_ptr >> 1);
      trig_empty <= rd_ptr_next == wr_ptr_at_reader;
    end
  end

  always_ff @(posedge clk_core) begin
    if (pop || trig_empty) begin
      trig_rd_data <= entry[next_head];
    end
  end

  sync_2ff #(.WIDTH(PTR_BITS)) u_wr_ptr_sync (
    .clk   (clk_core),
    .rst_n (dp_core_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_synced)
  );

  no_pop_when_empty: assert property (
    @(posedge clk_core) disable iff (!dp_core_rst_n || !reset_seen)
    !(trig_rd_en && trig_empty)
  );

  // Issued trigger count
  logic [NUMBER_BITS-1:0] trigger_gray_synced;

  sync_2ff #(.WIDTH(NUMBER_BITS)) u_count_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (trigger_gray),
    .q     (trigger_gray_synced)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      issued <= '0;
    end else begin
      issued <= gray_to_binary(trigger_gray_synced);
    end
  end

  // Back-pressure
  // The level counts the write at this edge and the trigger sampled at this edge, which is
  // written at the next one. So busy rises at the edge that samples the threshold's trigger,
  // and the 16 cycles that the trigger system may take to stop still fit at the default.
  logic status_high;
  logic [PTR_BITS:0] trigger_level_ahead;

  assign trigger_level_ahead = (PTR_BITS + 1)'(trigger_level) + (PTR_BITS + 1)'(trigger);

  always_comb begin
    status_high = 1'b0;
    for (int c = 0; c < NUM_COLUMNS; c++) begin
      if (status_wr_level[c] >= status_threshold) begin
        status_high = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_bunch or negedge bunch_rst_n) begin
    if (!bunch_rst_n) begin
      busy <= 1'b1;
    end else begin
      busy <= force_busy || status_high || trigger_level_ahead >= (PTR_BITS + 1)'(trigger_threshold);
    end
  end

endmodule

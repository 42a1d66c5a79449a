// One entry of the event table
//
// An entry is touched a few times per event and idles for the rest of its trip round the table.
// Its control state, BCID, allocation time and each word count therefore sit behind clock gates,
// each enabled by the condition under which its registers change.
module event_entry
  import roc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // Allocation
  input  logic                                   allocate,
  input  logic                                   alloc_lost,
  input  logic                                   alloc_table_full,
  input  logic [BCID_BITS-1:0]                   alloc_bcid,
  input  logic [15:0]                            cycle,

  // Configuration
  input  logic [NUM_COLUMNS-1:0]                 column_enable,
  input  logic [15:0]                            timeout,

  // Record updates
  input  logic [NUM_COLUMNS-1:0]                 count_write,
  input  logic [NUM_COLUMNS-1:0]                 late_write,
  input  logic [NUM_COLUMNS-1:0][COUNT_BITS-1:0] record_count,
  input  logic [NUM_COLUMNS-1:0]                 record_overflow,

  // Drain
  input  logic                                   take,
  input  logic                                   free,

  output logic                                   valid,
  output logic                                   closed,
  output logic                                   taken,
  output logic                                   lost,
  output logic                                   timed_out,
  output logic                                   table_full,
  output logic [BCID_BITS-1:0]                   bcid,
  output logic [NUM_COLUMNS-1:0]                 reported,
  output logic [NUM_COLUMNS-1:0]                 late,
  output logic [NUM_COLUMNS-1:0]                 overflow,
  output logic [NUM_COLUMNS-1:0][COUNT_BITS-1:0] words,
  output logic [NUM_COLUMNS-1:0]                 holds,
  output logic                                   timeout_close
);

  logic [15:0] alloc_time;
  logic [15:0] age;
  logic        expired;
  logic        all_reported;
  logic        close;

  // Close on all reported or timeout
  assign age = cycle - alloc_time;
  assign expired = age >= timeout;
  assign all_reported = &(reported | ~column_enable);
  assign close = valid & ~closed & (all_reported | expired);

  // Column words still to be read
  for (genvar c = 0; c < NUM_COLUMNS; c++) begin : g_holds
    assign holds[c] = valid & reported[c] & (words[c] != '0);
  end

  // Clock gates
  logic                   control_load;
  logic                   control_clk;
  logic                   bcid_clk;
  logic                   time_clk;
  logic [NUM_COLUMNS-1:0] words_clk;

  assign control_load = ~rst_n | allocate | free | take | close | timeout_close;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_load),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  // The BCID is read at the head of the table and the allocation time beside the entry, so the
  // two are placed apart and each gets its own gate.
  clock_gate u_bcid_gate (
    .clk         (clk),
    .enable      (allocate),
    .test_enable (scan_en),
    .gclk        (bcid_clk)
  );

  clock_gate u_time_gate (
    .clk         (clk),
    .enable      (allocate),
    .test_enable (scan_en),
    .gclk        (time_clk)
  );

  for (genvar c = 0; c < NUM_COLUMNS; c++) begin : g_words_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (count_write[c] | late_write[c]),
      .test_enable (scan_en),
      .gclk        (words_clk[c])
    );
  end

  // Control state
  // The clock runs only in cycles of control_load. A timeout_close pulse keeps it open for the cycle
  // that clears the pulse, and the reset keeps it open so that a simulation whose reset is low from
  // time zero, with no falling edge, still resets the entry at the first clock edge.
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid         <= 1'b0;
      closed        <= 1'b0;
      taken         <= 1'b0;
      lost          <= 1'b0;
      timed_out     <= 1'b0;
      table_full    <= 1'b0;
      timeout_close <= 1'b0;
    end else if (allocate) begin
      valid         <= 1'b1;
      closed        <= alloc_lost;
      taken         <= 1'b0;
      lost          <= alloc_lost;
      timed_out     <= 1'b0;
      table_full    <= alloc_table_full;
      timeout_close <= 1'b0;
    end else begin
      if (free) begin
        valid <= 1'b0;
        taken <= 1'b0;
      end else if (take) begin
        taken <= 1'b1;
      end
      if (close) begin
        closed    <= 1'b1;
        timed_out <= ~all_reported;
      end
      timeout_close <= close & ~all_reported;
    end
  end

  // Column flags
  // These stay on the free-running clock. Their writes come from the six record paths through the
  // entry lookup, and an enable built from all six came out as the worst setup path of the chip.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reported <= '0;
      late     <= '0;
      overflow <= '0;
    end else if (allocate) begin
      reported <= '0;
      late     <= '0;
      overflow <= '0;
    end else begin
      reported <= reported | count_write;
      late     <= late | late_write;
      overflow <= overflow | (count_write & record_overflow);
    end
  end

  // Event data, loaded at allocation
  always_ff @(posedge bcid_clk) begin
    bcid <= alloc_bcid;
  end

  always_ff @(posedge time_clk) begin
    alloc_time <= cycle;
  end

  // Word counts, loaded by record and late writes
  for (genvar c = 0; c < NUM_COLUMNS; c++) begin : g_words
    always_ff @(posedge words_clk[c]) begin
      words[c] <= record_count[c];
    end
  end

endmodule

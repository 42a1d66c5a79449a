// Column FIFO: an asynchronous FIFO on one two-port SRAM, written on the bunch clock and read on the core clock.
// Binary pointers stay local and cross in Gray code through sync_2ff. Each pointer is published one edge after
// the access that moved it, so a word is visible to the reader only after its write edge and an address is
// freed to the writer only after its read edge. Levels are registers that already count the side's own access.
module col_fifo #(
  parameter int DATA_BITS = 32,
  parameter int ADDR_BITS = 9,
  parameter bit READ_SKIP = 1'b1
) (
  input  logic                 wr_clk,
  input  logic                 wr_rst_n,
  input  logic                 wr_en,
  input  logic [DATA_BITS-1:0] wr_data,
  output logic [ADDR_BITS:0]   wr_level,
  output logic                 wr_full,

  input  logic                 rd_clk,
  input  logic                 rd_rst_n,
  input  logic                 rd_en,
  input  logic [ADDR_BITS:0]   rd_skip,
  output logic [DATA_BITS-1:0] rd_data,
  output logic                 rd_valid,
  output logic [ADDR_BITS:0]   rd_level,

  input  logic                 test_mode
);

  // Checks wait for a reset that the simulation has seen, since a two-state run from a random
  // start may hold the reset low from time zero without the edge that would apply it.
  bit reset_seen = 1'b0;

  always @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  localparam int PTR_BITS = ADDR_BITS + 1;
  localparam logic [PTR_BITS-1:0] DEPTH = PTR_BITS'(1 << ADDR_BITS);

  function automatic logic [PTR_BITS-1:0] gray_to_binary(input logic [PTR_BITS-1:0] gray);
    logic [PTR_BITS-1:0] binary;
    binary[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // Write side
  logic                write;
  logic [PTR_BITS-1:0] wr_ptr;
  logic [PTR_BITS-1:0] wr_ptr_next;
  logic [PTR_BITS-1:0] wr_gray;
  logic [PTR_BITS-1:0] rd_gray;
  logic [PTR_BITS-1:0] rd_gray_synced;
  logic [PTR_BITS-1:0] rd_ptr_at_writer;
  logic [PTR_BITS-1:0] wr_level_next;

  assign write = wr_en & ~wr_full;
  assign wr_ptr_next = wr_ptr + PTR_BITS'(write);
  assign rd_ptr_at_writer = gray_to_binary(rd_gray_synced);
  assign wr_level_next = wr_ptr_next - rd_ptr_at_writer;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ptr   <= '0;
      wr_gray  <= '0;
      wr_level <= '0;
      wr_full  <= 1'b0;
    end else begin
      wr_ptr   <= wr_ptr_next;
      wr_gray  <= wr_ptr ^ (wr_ptr >> 1);
      wr_level <= wr_level_next;
      wr_full  <= wr_level_next == DEPTH;
    end
  end

  sync_2ff #(.WIDTH(PTR_BITS)) u_rd_ptr_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_synced)
  );

  // Read side
  logic [PTR_BITS-1:0] rd_ptr;
  logic [PTR_BITS-1:0] rd_ptr_next;
  logic [PTR_BITS-1:0] wr_gray_synced;
  logic [PTR_BITS-1:0] wr_ptr_at_reader;
  logic                read_issued;
  logic [DATA_BITS-1:0] sram_data;

  assign rd_ptr_next = rd_ptr + rd_skip + PTR_BITS'(rd_en);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_ptr           <= '0;
      wr_ptr_at_reader <= '0;
      rd_level         <= '0;
      read_issued      <= 1'b0;
      rd_valid         <= 1'b0;
    end else begin
      rd_ptr           <= rd_ptr_next;
      wr_ptr_at_reader <= gray_to_binary(wr_gray_synced);
      rd_level         <= wr_ptr_at_reader - rd_ptr_next;
      read_issued      <= rd_en;
      rd_valid         <= read_issued;
    end
  end

  // Read pointer shown to the writer
  // A skip moves rd_ptr by many words at one edge, and a Gray value sampled while several of its
  // bits change can decode to any number around the jump. The writer is therefore shown a copy
  // that steps one word a core cycle until it reaches rd_ptr.
  if (READ_SKIP) begin : g_shown_stepped
    logic [PTR_BITS-1:0] rd_ptr_shown;
    logic [PTR_BITS-1:0] rd_ptr_shown_next;

    assign rd_ptr_shown_next = rd_ptr_shown + PTR_BITS'(rd_ptr_shown != rd_ptr);

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
      if (!rd_rst_n) begin
        rd_ptr_shown <= '0;
        rd_gray      <= '0;
      end else begin
        rd_ptr_shown <= rd_ptr_shown_next;
        rd_gray      <= rd_ptr_shown_next ^ (rd_ptr_shown_next >> 1);
      end
    end
  end else begin : g_shown_direct
    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
      if (!rd_rst_n) begin
        rd_gray <= '0;
      end else begin
        rd_gray <= rd_ptr ^ (rd_ptr >> 1);
      end
    end
  end

  sync_2ff #(.WIDTH(PTR_BITS)) u_wr_ptr_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_synced)
  );

  // Capture register at the SRAM pins
  always_ff @(posedge rd_clk) begin
    rd_data <= sram_data;
  end

  // Storage
  if (ADDR_BITS == 9) begin : g_data
    sram_2p_512x32 u_sram (
      .a_clk     (wr_clk),
      .a_write   (write),
      .a_addr    (wr_ptr[ADDR_BITS-1:0]),
      .a_data    (wr_data),
      .b_clk     (rd_clk),
      .b_read    (rd_en),
      .b_addr    (rd_ptr[ADDR_BITS-1:0]),
      .b_data    (sram_data),
      .test_mode (test_mode)
    );
  end else begin : g_status
    sram_2p_256x16 u_sram (
      .a_clk     (wr_clk),
      .a_write   (write),
      .a_addr    (wr_ptr[ADDR_BITS-1:0]),
      .a_data    (wr_data),
      .b_clk     (rd_clk),
      .b_read    (rd_en),
      .b_addr    (rd_ptr[ADDR_BITS-1:0]),
      .b_data    (sram_data),
      .test_mode (test_mode)
    );
  end

  // Caller errors
  skip_without_stepping: assert property (
    @(posedge rd_clk) disable iff (!rd_rst_n || !reset_seen)
    READ_SKIP || rd_skip == '0
  );

  read_within_level: assert property (
    @(posedge rd_clk) disable iff (!rd_rst_n || !reset_seen)
    (PTR_BITS + 1)'(rd_skip) + (PTR_BITS + 1)'(rd_en) <= (PTR_BITS + 1)'(rd_level)
  );

endmodule

// Gearbox: a 16-word asynchronous FIFO from the core clock to the link clock, and the 32-to-8 conversion.
// Each entry is a bank of flip-flops on its own gated clock, enabled only in the cycle that writes it.
// The link side sends the word at its read pointer in place, most significant byte first, and moves the
// pointer with the fourth byte. After a trailer, and whenever the FIFO is empty, it sends idle bytes.
module gearbox
  import roc_pkg::*;
(
  input  logic        clk_core,
  input  logic        dp_core_rst_n,
  input  logic        scan_en,
  input  logic        gbx_wr_en,
  input  logic [31:0] gbx_wr_data,
  input  logic        gbx_wr_last,
  output logic [4:0]  gbx_wr_level,

  input  logic        clk_link,
  input  logic        dp_link_rst_n,
  output logic [7:0]  link_data,
  output logic        link_frame
);

  localparam int PTR_BITS = 5;

  function automatic logic [PTR_BITS-1:0] gray_to_binary(input logic [PTR_BITS-1:0] gray);
    logic [PTR_BITS-1:0] binary;
    binary[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // Storage
  logic [32:0] entry [GEARBOX_DEPTH];
  logic [PTR_BITS-1:0] wr_ptr;

  for (genvar i = 0; i < GEARBOX_DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [32:0] word;

    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (gbx_wr_en && wr_ptr[3:0] == 4'(i)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {gbx_wr_last, gbx_wr_data};
    end

    assign entry[i] = word;
  end

  // Write side
  logic [PTR_BITS-1:0] wr_ptr_next;
  logic [PTR_BITS-1:0] wr_gray;
  logic [PTR_BITS-1:0] rd_gray_synced;
  logic [PTR_BITS-1:0] rd_ptr;
  logic [PTR_BITS-1:0] rd_gray;

  assign wr_ptr_next = wr_ptr + PTR_BITS'(gbx_wr_en);

  always_ff @(posedge clk_core or negedge dp_core_rst_n) begin
    if (!dp_core_rst_n) begin
      wr_ptr       <= '0;
      wr_gray      <= '0;
      gbx_wr_level <= '0;
    end else begin
      wr_ptr       <= wr_ptr_next;
      wr_gray      <= wr_ptr ^ (wr_ptr >> 1);
      gbx_wr_level <= wr_ptr_next - gray_to_binary(rd_gray_synced);
    end
  end

  sync_2ff #(.WIDTH(PTR_BITS)) u_rd_ptr_sync (
    .clk   (clk_core),
    .rst_n (dp_core_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_synced)
  );

  // The arbiter's credits keep the FIFO from overflowing. A simulation from random state applies a
  // reset that is low from time zero only at the first clock edge, so the check waits until the
  // write side has been through a reset.
  bit write_reset_seen = 1'b0;

  always @(posedge clk_core or negedge dp_core_rst_n) begin
    if (!dp_core_rst_n) begin
      write_reset_seen <= 1'b1;
    end else begin
      write_reset_seen <= write_reset_seen;
    end
  end

  no_write_when_full: assert property (
    @(posedge clk_core) disable iff (!dp_core_rst_n || !write_reset_seen)
    !gbx_wr_en || gbx_wr_level < 5'(GEARBOX_DEPTH)
  );

  // Link side
  logic [PTR_BITS-1:0] wr_gray_synced;
  logic [1:0]          byte_index;
  logic                idle_due;
  logic                word_ready;
  logic                sending;
  logic [32:0]         head;
  logic [7:0]          head_byte;

  sync_2ff #(.WIDTH(PTR_BITS)) u_wr_ptr_sync (
    .clk   (clk_link),
    .rst_n (dp_link_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_synced)
  );

  assign word_ready = rd_ptr != gray_to_binary(wr_gray_synced);
  assign sending = byte_index != 2'd0 || (word_ready && !idle_due);
  assign head = entry[rd_ptr[3:0]];

  always_comb begin
    case (byte_index)
      2'd0:    head_byte = head[31:24];
      2'd1:    head_byte = head[23:16];
      2'd2:    head_byte = head[15:8];
      default: head_byte = head[7:0];
    endcase
  end

  always_ff @(posedge clk_link or negedge dp_link_rst_n) begin
    if (!dp_link_rst_n) begin
      rd_ptr     <= '0;
      rd_gray    <= '0;
      byte_index <= 2'd0;
      idle_due   <= 1'b0;
      link_data  <= IDLE_BYTE;
      link_frame <= 1'b0;
    end else begin
      rd_gray <= rd_ptr ^ (rd_ptr >> 1);
      if (sending) begin
        link_data  <= head_byte;
        link_frame <= 1'b1;
        byte_index <= byte_index + 2'd1;
        if (byte_index == 2'd3) begin
          rd_ptr   <= rd_ptr + PTR_BITS'(1);
          idle_due <= head[32];
        end
      end else begin
        link_data  <= IDLE_BYTE;
        link_frame <= 1'b0;
        idle_due   <= 1'b0;
      end
    end
  end

endmodule

// SPI slave (mode 0, 32-bit transfers) and its handshakes to the register file.
// The shift logic runs on spi_sclk and is cleared while spi_cs_n is high. The address
// is held after the 8th rising edge and a read is requested with the rd_req toggle; the
// core side answers with rd_ack once the data sits in its holding register, and the data
// is shifted out from the falling edge after the 16th rising edge. A write is held after
// the 32nd rising edge and passed to the core with the wr_req toggle.
module spi_slave (
  input  logic        clk_spi,
  input  logic        spi_rst_n,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        clk_core,
  input  logic        core_rst_n,
  output logic        reg_rd_en,
  output logic [6:0]  reg_rd_addr,
  input  logic [15:0] reg_rd_data,
  output logic        reg_wr_en,
  output logic [6:0]  reg_wr_addr,
  output logic [15:0] reg_wr_data
);

  // Shift logic, cleared between transfers
  logic        shift_rst_n;
  logic [5:0]  bit_count;
  logic [14:0] shift_in;
  logic        read_transfer;
  logic        cut;
  logic        address_edge;
  logic        last_edge;

  assign shift_rst_n = ~spi_cs_n;
  assign address_edge = (bit_count == 6'd7);
  assign last_edge = (bit_count == 6'd31);

  always_ff @(posedge clk_spi or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      bit_count     <= '0;
      shift_in      <= '0;
      read_transfer <= 1'b0;
    end else begin
      shift_in <= {shift_in[13:0], spi_mosi};
      if (bit_count != 6'd32) begin
        bit_count <= bit_count + 1'b1;
      end
      if (address_edge) begin
        read_transfer <= shift_in[6];
      end
    end
  end

  // Transfer cut by rst_n
  // The held registers leave reset two spi_sclk edges after rst_n rises, which can fall inside a transfer
  // that began before the reset. After rst_n they are in reset at the first two edges of a transfer and
  // never later, so a transfer that finds them in reset at a later edge is cut and does nothing.
  always_ff @(posedge clk_spi or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      cut <= 1'b0;
    end else if (!spi_rst_n && bit_count > 6'd1) begin
      cut <= 1'b1;
    end
  end

  // Held address, held write and request toggles
  logic [6:0]  address_held;
  logic [6:0]  wr_addr;
  logic [15:0] wr_data;
  logic        rd_req;
  logic        wr_req;

  always_ff @(posedge clk_spi or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      address_held <= '0;
      wr_addr      <= '0;
      wr_data      <= '0;
      rd_req       <= 1'b0;
      wr_req       <= 1'b0;
    end else if (!cut) begin
      if (address_edge) begin
        address_held <= {shift_in[5:0], spi_mosi};
        if (shift_in[6]) begin
          rd_req <= ~rd_req;
        end
      end
      if (last_edge && !read_transfer) begin
        wr_addr <= address_held;
        wr_data <= {shift_in[14:0], spi_mosi};
        wr_req  <= ~wr_req;
      end
    end
  end

  // Read data out on the falling edge
  // The holding register is loaded only when rd_ack has come back for this
  // transfer's request, so a read whose answer is late sends zeros.
  logic        rd_ack;
  logic        rd_ack_spi;
  logic [15:0] read_hold;
  logic [15:0] miso_shift;

  sync_2ff #(.WIDTH(1)) u_rd_ack_sync (
    .clk   (clk_spi),
    .rst_n (spi_rst_n),
    .d     (rd_ack),
    .q     (rd_ack_spi)
  );

  always_ff @(negedge clk_spi or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      miso_shift <= '0;
    end else if (bit_count == 6'd16) begin
      miso_shift <= (read_transfer && !cut && (rd_ack_spi == rd_req)) ? read_hold : '0;
    end else begin
      miso_shift <= {miso_shift[14:0], 1'b0};
    end
  end

  assign spi_miso = miso_shift[15];

  // Core side
  logic rd_req_core;
  logic wr_req_core;
  logic rd_taken;
  logic rd_taken_delayed;
  logic wr_taken;
  logic rd_start;
  logic wr_start;

  sync_2ff #(.WIDTH(2)) u_req_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     ({rd_req, wr_req}),
    .q     ({rd_req_core, wr_req_core})
  );

  assign rd_start = (rd_req_core != rd_taken);
  assign wr_start = (wr_req_core != wr_taken);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_taken         <= 1'b0;
      rd_taken_delayed <= 1'b0;
      rd_ack           <= 1'b0;
      reg_rd_en        <= 1'b0;
      reg_rd_addr      <= '0;
      read_hold        <= '0;
      wr_taken         <= 1'b0;
      reg_wr_en        <= 1'b0;
      reg_wr_addr      <= '0;
      reg_wr_data      <= '0;
    end else begin
      reg_rd_en <= rd_start;
      if (rd_start) begin
        rd_taken    <= rd_req_core;
        reg_rd_addr <= address_held;
      end
      if (reg_rd_en) begin
        read_hold <= reg_rd_data;
      end

      // rd_ack follows one edge after the holding register is loaded
      rd_taken_delayed <= rd_taken;
      rd_ack           <= rd_taken_delayed;

      reg_wr_en <= wr_start;
      if (wr_start) begin
        wr_taken    <= wr_req_core;
        reg_wr_addr <= wr_addr;
        reg_wr_data <= wr_data;
      end
    end
  end

endmodule

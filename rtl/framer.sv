// Read mux register, header, trailer and CRC-16 of the readout pipeline
module framer
  import roc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // Arbiter slot at E0
  input  logic                                slot_valid,
  input  logic [1:0]                          slot_kind,
  input  logic [2:0]                          slot_column,
  input  logic [TAG_BITS-1:0]                 slot_tag,
  input  logic [BCID_BITS-1:0]                slot_bcid,
  input  logic [9:0]                          slot_hits,
  input  logic [NUM_COLUMNS-1:0]              slot_overflow,
  input  logic [3:0]                          slot_flags,

  // Data FIFO capture registers
  input  logic [NUM_COLUMNS-1:0][31:0]        data_rd_data,

  // Gearbox
  output logic                                gbx_wr_en,
  output logic [31:0]                         gbx_wr_data,
  output logic                                gbx_wr_last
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

  function automatic logic [15:0] crc_step(input logic [15:0] crc, input logic [31:0] word);
    logic [15:0] value;
    value = crc;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      if (value[15] ^ word[bit_index]) begin
        value = {value[14:0], 1'b0} ^ CRC_POLY;
      end else begin
        value = {value[14:0], 1'b0};
      end
    end
    return value;
  endfunction

  // Header and trailer templates
  logic [31:0] header_word;
  logic [31:0] trailer_word;

  assign header_word = {slot_tag, slot_bcid, slot_hits, 2'b00};
  assign trailer_word = {slot_overflow,
                         slot_flags[FLAG_LOST],
                         slot_flags[FLAG_TIMEOUT],
                         slot_flags[FLAG_LATE],
                         slot_flags[FLAG_TABLE_FULL],
                         6'b000000,
                         16'h0000};

  // E1 and E2: slot delay while the data SRAM is read
  logic        e1_valid;
  logic [1:0]  e1_kind;
  logic [2:0]  e1_column;
  logic [31:0] e1_info;
  logic        e2_valid;
  logic [1:0]  e2_kind;
  logic [2:0]  e2_column;
  logic [31:0] e2_info;

  // E3: six-to-one read mux
  logic        e3_valid;
  logic [1:0]  e3_kind;
  logic [31:0] e3_word;
  logic [31:0] column_word;

  always_comb begin
    column_word = '0;
    for (int c = 0; c < NUM_COLUMNS; c++) begin
      if (e2_column == 3'(c)) begin
        column_word = data_rd_data[c];
      end
    end
  end

  // E4: framed word and CRC
  logic [15:0] crc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_valid    <= 1'b0;
      e2_valid    <= 1'b0;
      e3_valid    <= 1'b0;
      gbx_wr_en   <= 1'b0;
      gbx_wr_last <= 1'b0;
    end else begin
      e1_valid    <= slot_valid;
      e2_valid    <= e1_valid;
      e3_valid    <= e2_valid;
      gbx_wr_en   <= e3_valid;
      gbx_wr_last <= e3_valid & (e3_kind == SLOT_TRAILER);
    end
  end

  always_ff @(posedge clk) begin
    e1_kind   <= slot_kind;
    e1_column <= slot_column;
    e1_info   <= (slot_kind == SLOT_HEADER) ? header_word : trailer_word;

    e2_kind   <= e1_kind;
    e2_column <= e1_column;
    e2_info   <= e1_info;

    e3_kind <= e2_kind;
    e3_word <= (e2_kind == SLOT_WORD) ? column_word : e2_info;

    if (e3_valid) begin
      case (e3_kind)
        SLOT_HEADER: begin
          gbx_wr_data <= e3_word;
          crc         <= crc_step(CRC_INIT, e3_word);
        end
        SLOT_TRAILER: begin
          gbx_wr_data <= {e3_word[31:16], crc};
        end
        default: begin
          gbx_wr_data <= e3_word;
          crc         <= crc_step(crc, e3_word);
        end
      endcase
    end
  end

  // Every slot reaches the gearbox write five edges after its E0 register.
  // Checked only once reset has been released for four edges, so the history is real.
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    ($past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4))
    |-> gbx_wr_en == $past(slot_valid, 4));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    ($past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4))
    |-> gbx_wr_last == $past(slot_valid && slot_kind == SLOT_TRAILER, 4));

endmodule

// Core of the readout concentrator: every unit between the pad ring and the clock roots.
module roc_core
  import roc_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       clk_bunch,
  input  logic                       clk_link,
  input  logic                       clk_spi,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic [4*NUM_COLUMNS-1:0]   hit_data,
  input  logic [NUM_COLUMNS-1:0]     hit_frame,
  input  logic                       trigger,
  input  logic                       bcr,
  input  logic                       spi_cs_n,
  input  logic                       spi_mosi,
  output logic                       spi_miso,
  output logic                       busy,
  output logic                       error,
  output logic [7:0]                 link_data,
  output logic                       link_frame
);

  // Resets
  logic core_rst_n;
  logic bunch_rst_n;
  logic spi_rst_n;
  logic dp_core_rst_n;
  logic dp_bunch_rst_n;
  logic dp_link_rst_n;
  logic soft_reset_req;
  logic force_busy;
  logic rx_hold;

  reset_ctrl u_resets (
    .clk_core       (clk_core),
    .clk_bunch      (clk_bunch),
    .clk_link       (clk_link),
    .clk_spi        (clk_spi),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .soft_reset_req (soft_reset_req),
    .core_rst_n     (core_rst_n),
    .bunch_rst_n    (bunch_rst_n),
    .link_rst_n     (),
    .spi_rst_n      (spi_rst_n),
    .dp_core_rst_n  (dp_core_rst_n),
    .dp_bunch_rst_n (dp_bunch_rst_n),
    .dp_link_rst_n  (dp_link_rst_n),
    .soft_busy      (),
    .force_busy     (force_busy),
    .rx_hold        (rx_hold)
  );

  // Bunch-domain configuration
  logic [NUM_COLUMNS-1:0]  column_enable_bunch;
  logic [STATUS_ADDR_BITS:0] status_threshold;
  logic [5:0]              trigger_threshold;

  // Receivers and column FIFOs
  logic [NUM_COLUMNS-1:0]                     data_rd_en;
  logic [NUM_COLUMNS-1:0][DATA_ADDR_BITS:0]   data_rd_skip;
  logic [NUM_COLUMNS-1:0][31:0]               data_rd_data;
  logic [NUM_COLUMNS-1:0][DATA_ADDR_BITS:0]   data_rd_level;
  logic [NUM_COLUMNS-1:0]                     status_rd_en;
  logic [NUM_COLUMNS-1:0][15:0]               status_rd_data;
  logic [NUM_COLUMNS-1:0]                     status_rd_valid;
  logic [NUM_COLUMNS-1:0][STATUS_ADDR_BITS:0] status_rd_level;
  logic [NUM_COLUMNS-1:0][STATUS_ADDR_BITS:0] status_wr_level;
  logic [NUM_COLUMNS-1:0]                     framing_toggle;
  logic [NUM_COLUMNS-1:0]                     dropped_hit_toggle;
  logic [NUM_COLUMNS-1:0]                     tag_error_toggle;
  logic [NUM_COLUMNS-1:0]                     event_dropped_toggle;

  for (genvar c = 0; c < NUM_COLUMNS; c++) begin : g_column
    logic        data_wr_en;
    logic [31:0] data_wr_data;
    logic        data_wr_full;
    logic        status_wr_en;
    logic [15:0] status_wr_data;
    logic        status_wr_full;

    hit_rx u_rx (
      .clk_bunch            (clk_bunch),
      .dp_bunch_rst_n       (dp_bunch_rst_n),
      .bunch_rst_n          (bunch_rst_n),
      .hit_data             (hit_data[4*c +: 4]),
      .hit_frame            (hit_frame[c]),
      .column_enable        (column_enable_bunch[c]),
      .hold_errors          (rx_hold),
      .data_wr_en           (data_wr_en),
      .data_wr_data         (data_wr_data),
      .data_wr_full         (data_wr_full),
      .status_wr_en         (status_wr_en),
      .status_wr_data       (status_wr_data),
      .status_wr_full       (status_wr_full),
      .framing_toggle       (framing_toggle[c]),
      .dropped_hit_toggle   (dropped_hit_toggle[c]),
      .tag_error_toggle     (tag_error_toggle[c]),
      .event_dropped_toggle (event_dropped_toggle[c])
    );

    col_fifo #(
      .DATA_BITS (32),
      .ADDR_BITS (DATA_ADDR_BITS)
    ) u_data_fifo (
      .wr_clk    (clk_bunch),
      .wr_rst_n  (dp_bunch_rst_n),
      .wr_en     (data_wr_en),
      .wr_data   (data_wr_data),
      .wr_level  (),
      .wr_full   (data_wr_full),
      .rd_clk    (clk_core),
      .rd_rst_n  (dp_core_rst_n),
      .rd_en     (data_rd_en[c]),
      .rd_skip   (data_rd_skip[c]),
      .rd_data   (data_rd_data[c]),
      .rd_valid  (),
      .rd_level  (data_rd_level[c]),
      .test_mode (test_mode)
    );

    // Records are never skipped, only read one at a time
    col_fifo #(
      .DATA_BITS (16),
      .ADDR_BITS (STATUS_ADDR_BITS),
      .READ_SKIP (1'b0)
    ) u_status_fifo (
      .wr_clk    (clk_bunch),
      .wr_rst_n  (dp_bunch_rst_n),
      .wr_en     (status_wr_en),
      .wr_data   (status_wr_data),
      .wr_level  (status_wr_level[c]),
      .wr_full   (status_wr_full),
      .rd_clk    (clk_core),
      .rd_rst_n  (dp_core_rst_n),
      .rd_en     (status_rd_en[c]),
      .rd_skip   ('0),
      .rd_data   (status_rd_data[c]),
      .rd_valid  (status_rd_valid[c]),
      .rd_level  (status_rd_level[c]),
      .test_mode (test_mode)
    );
  end

  // Triggers and back-pressure
  logic                    trig_rd_en;
  logic [TRIGGER_BITS-1:0] trig_rd_data;
  logic                    trig_empty;
  logic [NUMBER_BITS-1:0]  issued;

  trig_ctrl u_trig (
    .clk_bunch         (clk_bunch),
    .bunch_rst_n       (bunch_rst_n),
    .dp_bunch_rst_n    (dp_bunch_rst_n),
    .scan_en           (scan_en),
    .trigger           (trigger),
    .bcr               (bcr),
    .force_busy        (force_busy),
    .status_wr_level   (status_wr_level),
    .status_threshold  (status_threshold),
    .trigger_threshold (trigger_threshold),
    .busy              (busy),
    .clk_core          (clk_core),
    .core_rst_n        (core_rst_n),
    .dp_core_rst_n     (dp_core_rst_n),
    .trig_rd_en        (trig_rd_en),
    .trig_rd_data      (trig_rd_data),
    .trig_empty        (trig_empty),
    .issued            (issued)
  );

  // Event table
  logic [NUM_COLUMNS-1:0]                 column_enable;
  logic [15:0]                            timeout;
  logic                                   head_ready;
  logic [TAG_BITS-1:0]                    head_tag;
  logic [BCID_BITS-1:0]                   head_bcid;
  logic [NUM_COLUMNS-1:0][COUNT_BITS-1:0] head_counts;
  logic [NUM_COLUMNS-1:0][COUNT_BITS-1:0] head_discards;
  logic [NUM_COLUMNS-1:0]                 head_overflow;
  logic [3:0]                             head_flags;
  logic [NUM_COLUMNS-1:0]                 head_reported;
  logic                                   drain_take;
  logic                                   drain_done;
  logic [NUM_COLUMNS-1:0]                 skip_valid;
  logic [NUM_COLUMNS-1:0][COUNT_BITS-1:0] skip_count;
  logic [5:0]                             occupancy;
  logic                                   table_full;
  logic [NUM_COLUMNS-1:0]                 late_record;
  logic [NUM_COLUMNS-1:0]                 error_record;
  logic                                   lost_alloc;
  logic                                   timeout_close;

  supervisor u_supervisor (
    .clk             (clk_core),
    .rst_n           (dp_core_rst_n),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .status_rd_en    (status_rd_en),
    .status_rd_data  (status_rd_data),
    .status_rd_valid (status_rd_valid),
    .status_rd_level (status_rd_level),
    .trig_rd_en      (trig_rd_en),
    .trig_rd_data    (trig_rd_data),
    .trig_empty      (trig_empty),
    .issued          (issued),
    .column_enable   (column_enable),
    .timeout         (timeout),
    .head_ready      (head_ready),
    .head_tag        (head_tag),
    .head_bcid       (head_bcid),
    .head_counts     (head_counts),
    .head_discards   (head_discards),
    .head_overflow   (head_overflow),
    .head_flags      (head_flags),
    .head_reported   (head_reported),
    .drain_take      (drain_take),
    .drain_done      (drain_done),
    .skip_valid      (skip_valid),
    .skip_count      (skip_count),
    .occupancy       (occupancy),
    .table_full      (table_full),
    .late_record     (late_record),
    .error_record    (error_record),
    .lost_alloc      (lost_alloc),
    .timeout_close   (timeout_close)
  );

  // Readout
  logic                   slot_valid;
  logic [1:0]             slot_kind;
  logic [2:0]             slot_column;
  logic [TAG_BITS-1:0]    slot_tag;
  logic [BCID_BITS-1:0]   slot_bcid;
  logic [9:0]             slot_hits;
  logic [NUM_COLUMNS-1:0] slot_overflow;
  logic [3:0]             slot_flags;
  logic                   draining;
  logic                   gbx_wr_en;
  logic [31:0]            gbx_wr_data;
  logic                   gbx_wr_last;
  logic [4:0]             gbx_wr_level;

  arbiter u_arbiter (
    .clk           (clk_core),
    .rst_n         (dp_core_rst_n),
    .head_ready    (head_ready),
    .head_tag      (head_tag),
    .head_bcid     (head_bcid),
    .head_counts   (head_counts),
    .head_discards (head_discards),
    .head_overflow (head_overflow),
    .head_flags    (head_flags),
    .head_reported (head_reported),
    .drain_take    (drain_take),
    .drain_done    (drain_done),
    .skip_valid    (skip_valid),
    .skip_count    (skip_count),
    .data_rd_en    (data_rd_en),
    .data_rd_skip  (data_rd_skip),
    .data_rd_level (data_rd_level),
    .gbx_wr_level  (gbx_wr_level),
    .slot_valid    (slot_valid),
    .slot_kind     (slot_kind),
    .slot_column   (slot_column),
    .slot_tag      (slot_tag),
    .slot_bcid     (slot_bcid),
    .slot_hits     (slot_hits),
    .slot_overflow (slot_overflow),
    .slot_flags    (slot_flags),
    .draining      (draining)
  );

  framer u_framer (
    .clk           (clk_core),
    .rst_n         (dp_core_rst_n),
    .slot_valid    (slot_valid),
    .slot_kind     (slot_kind),
    .slot_column   (slot_column),
    .slot_tag      (slot_tag),
    .slot_bcid     (slot_bcid),
    .slot_hits     (slot_hits),
    .slot_overflow (slot_overflow),
    .slot_flags    (slot_flags),
    .data_rd_data  (data_rd_data),
    .gbx_wr_en     (gbx_wr_en),
    .gbx_wr_data   (gbx_wr_data),
    .gbx_wr_last   (gbx_wr_last)
  );

  gearbox u_gearbox (
    .clk_core      (clk_core),
    .dp_core_rst_n (dp_core_rst_n),
    .scan_en       (scan_en),
    .gbx_wr_en     (gbx_wr_en),
    .gbx_wr_data   (gbx_wr_data),
    .gbx_wr_last   (gbx_wr_last),
    .gbx_wr_level  (gbx_wr_level),
    .clk_link      (clk_link),
    .dp_link_rst_n (dp_link_rst_n),
    .link_data     (link_data),
    .link_frame    (link_frame)
  );

  // Configuration and status
  logic        reg_rd_en;
  logic [6:0]  reg_rd_addr;
  logic [15:0] reg_rd_data;
  logic        reg_wr_en;
  logic [6:0]  reg_wr_addr;
  logic [15:0] reg_wr_data;

  spi_slave u_spi (
    .clk_spi     (clk_spi),
    .spi_rst_n   (spi_rst_n),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_n),
    .reg_rd_en   (reg_rd_en),
    .reg_rd_addr (reg_rd_addr),
    .reg_rd_data (reg_rd_data),
    .reg_wr_en   (reg_wr_en),
    .reg_wr_addr (reg_wr_addr),
    .reg_wr_data (reg_wr_data)
  );

  reg_file u_regs (
    .clk_core             (clk_core),
    .core_rst_n           (core_rst_n),
    .clk_bunch            (clk_bunch),
    .bunch_rst_n          (bunch_rst_n),
    .scan_en              (scan_en),
    .reg_rd_en            (reg_rd_en),
    .reg_rd_addr          (reg_rd_addr),
    .reg_rd_data          (reg_rd_data),
    .reg_wr_en            (reg_wr_en),
    .reg_wr_addr          (reg_wr_addr),
    .reg_wr_data          (reg_wr_data),
    .column_enable        (column_enable),
    .timeout              (timeout),
    .soft_reset_req       (soft_reset_req),
    .issued               (issued),
    .occupancy            (occupancy),
    .table_full           (table_full),
    .draining             (draining),
    .lost_trigger         (lost_alloc),
    .late_record          (late_record),
    .error_record         (error_record),
    .timeout_close        (timeout_close),
    .event_sent           (gbx_wr_en & gbx_wr_last),
    .busy                 (busy),
    .framing_toggle       (framing_toggle),
    .dropped_hit_toggle   (dropped_hit_toggle),
    .tag_error_toggle     (tag_error_toggle),
    .event_dropped_toggle (event_dropped_toggle),
    .column_enable_bunch  (column_enable_bunch),
    .status_threshold     (status_threshold),
    .trigger_threshold    (trigger_threshold),
    .error                (error)
  );

endmodule

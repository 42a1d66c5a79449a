// Configuration and status registers, error flags and counters.
// Registers live in the core domain and are written and read through the SPI slave's
// handshake. Receiver events arrive as toggles from the bunch domain and are synchronized
// here. The bunch domain gets shadows of the enable mask and thresholds, reloaded from a
// held copy with a toggle handshake, and the error level through its own synchronizer.
module reg_file
  import roc_pkg::*;
#(
  parameter int OCCUPANCY_BITS = $clog2(EVENT_DEPTH + 1)
) (
  input  logic                      clk_core,
  input  logic                      core_rst_n,
  input  logic                      clk_bunch,
  input  logic                      bunch_rst_n,
  input  logic                      scan_en,
  input  logic                      reg_rd_en,
  input  logic [6:0]                reg_rd_addr,
  output logic [15:0]               reg_rd_data,
  input  logic                      reg_wr_en,
  input  logic [6:0]                reg_wr_addr,
  input  logic [15:0]               reg_wr_data,
  output logic [NUM_COLUMNS-1:0]    column_enable,
  output logic [15:0]               timeout,
  output logic                      soft_reset_req,
  input  logic [15:0]               issued,
  input  logic [OCCUPANCY_BITS-1:0] occupancy,
  input  logic                      table_full,
  input  logic                      draining,
  input  logic                      lost_trigger,
  input  logic [NUM_COLUMNS-1:0]    late_record,
  input  logic [NUM_COLUMNS-1:0]    error_record,
  input  logic                      timeout_close,
  input  logic                      event_sent,
  input  logic                      busy,
  input  logic [NUM_COLUMNS-1:0]    framing_toggle,
  input  logic [NUM_COLUMNS-1:0]    dropped_hit_toggle,
  input  logic [NUM_COLUMNS-1:0]    tag_error_toggle,
  input  logic [NUM_COLUMNS-1:0]    event_dropped_toggle,
  output logic [NUM_COLUMNS-1:0]    column_enable_bunch,
  output logic [8:0]                status_threshold,
  output logic [5:0]                trigger_threshold,
  output logic                      error
);

  // Register map
  localparam logic [6:0] ADDR_CHIP_ID           = 7'h00;
  localparam logic [6:0] ADDR_CONTROL           = 7'h01;
  localparam logic [6:0] ADDR_COLUMN_ENABLE     = 7'h02;
  localparam logic [6:0] ADDR_TIMEOUT           = 7'h03;
  localparam logic [6:0] ADDR_STATUS_THRESHOLD  = 7'h04;
  localparam logic [6:0] ADDR_TRIGGER_THRESHOLD = 7'h05;
  localparam logic [6:0] ADDR_ERROR_FLAGS       = 7'h06;
  localparam logic [6:0] ADDR_ERROR_MASK        = 7'h07;
  localparam logic [6:0] ADDR_STATUS            = 7'h08;
  localparam logic [6:0] ADDR_OCCUPANCY         = 7'h09;
  localparam logic [6:0] ADDR_PEAK_OCCUPANCY    = 7'h0A;
  localparam logic [6:0] ADDR_TRIGGER_COUNT     = 7'h0B;
  localparam logic [6:0] ADDR_LOST_TRIGGERS     = 7'h0C;
  localparam logic [6:0] ADDR_EVENTS_SENT       = 7'h0D;
  localparam logic [6:0] ADDR_LATE_RECORDS      = 7'h0E;
  localparam logic [6:0] ADDR_ERROR_RECORDS     = 7'h0F;
  localparam logic [6:0] ADDR_FRAMING_ERRORS    = 7'h10;
  localparam logic [6:0] ADDR_DROPPED_HITS      = 7'h18;
  localparam logic [6:0] ADDR_TAG_ERRORS        = 7'h20;
  localparam logic [6:0] ADDR_SCRATCH           = 7'h30;

  localparam logic [15:0] CHIP_ID = 16'hB0C5;

  localparam logic [NUM_COLUMNS-1:0] COLUMN_ENABLE_RESET = '1;
  localparam logic [15:0] TIMEOUT_RESET = 16'd1150;
  localparam logic [8:0]  STATUS_THRESHOLD_RESET = 9'd128;
  localparam logic [5:0]  TRIGGER_THRESHOLD_RESET = 6'd16;
  localparam logic [7:0]  ERROR_MASK_RESET = 8'hFF;

  localparam int STEP_BITS = $clog2(NUM_COLUMNS + 1);

  function automatic logic [STEP_BITS-1:0] count_ones(input logic [NUM_COLUMNS-1:0] bits);
    count_ones = '0;
    for (int i = 0; i < NUM_COLUMNS; i++) begin
      count_ones = count_ones + STEP_BITS'(bits[i]);
    end
  endfunction

  // Write decode
  logic [127:0] write_strobe;

  assign write_strobe = reg_wr_en ? (128'd1 << reg_wr_addr) : '0;

  // Receiver toggles
  localparam int TOGGLE_BITS = 4 * NUM_COLUMNS;

  logic [TOGGLE_BITS-1:0] toggles_core;
  logic [TOGGLE_BITS-1:0] toggles_seen;
  logic [TOGGLE_BITS-1:0] toggle_events;
  logic [NUM_COLUMNS-1:0] framing_event;
  logic [NUM_COLUMNS-1:0] dropped_event;
  logic [NUM_COLUMNS-1:0] tag_event;
  logic [NUM_COLUMNS-1:0] event_dropped_event;

  sync_2ff #(.WIDTH(TOGGLE_BITS)) u_toggle_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     ({event_dropped_toggle, tag_error_toggle, dropped_hit_toggle, framing_toggle}),
    .q     (toggles_core)
  );

  assign toggle_events = toggles_core ^ toggles_seen;

  load_register #(.WIDTH(TOGGLE_BITS)) u_toggles_seen (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .load    (|toggle_events),
    .d       (toggles_core),
    .q       (toggles_seen)
  );
  assign {event_dropped_event, tag_event, dropped_event, framing_event} = toggle_events;

  // Busy for STATUS
  logic busy_core;

  sync_2ff #(.WIDTH(1)) u_busy_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (busy),
    .q     (busy_core)
  );

  // Configuration registers
  logic [8:0]  status_threshold_core;
  logic [5:0]  trigger_threshold_core;
  logic [7:0]  error_mask;
  logic [15:0] scratch;

  load_register #(.WIDTH(NUM_COLUMNS), .RESET(COLUMN_ENABLE_RESET)) u_column_enable (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .load    (write_strobe[ADDR_COLUMN_ENABLE]),
    .d       (reg_wr_data[NUM_COLUMNS-1:0]),
    .q       (column_enable)
  );

  load_register #(.WIDTH(16), .RESET(TIMEOUT_RESET)) u_timeout (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .load    (write_strobe[ADDR_TIMEOUT]),
    .d       (reg_wr_data),
    .q       (timeout)
  );

  load_register #(.WIDTH(9), .RESET(STATUS_THRESHOLD_RESET)) u_status_threshold (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .load    (write_strobe[ADDR_STATUS_THRESHOLD]),
    .d       (reg_wr_data[8:0]),
    .q       (status_threshold_core)
  );

  load_register #(.WIDTH(6), .RESET(TRIGGER_THRESHOLD_RESET)) u_trigger_threshold (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .load    (write_strobe[ADDR_TRIGGER_THRESHOLD]),
    .d       (reg_wr_data[5:0]),
    .q       (trigger_threshold_core)
  );

  load_register #(.WIDTH(8), .RESET(ERROR_MASK_RESET)) u_error_mask (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .load    (write_strobe[ADDR_ERROR_MASK]),
    .d       (reg_wr_data[7:0]),
    .q       (error_mask)
  );

  load_register #(.WIDTH(16)) u_scratch (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .load    (write_strobe[ADDR_SCRATCH]),
    .d       (reg_wr_data),
    .q       (scratch)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      soft_reset_req <= 1'b0;
    end else begin
      soft_reset_req <= write_strobe[ADDR_CONTROL] && reg_wr_data[0];
    end
  end

  // Error flags
  // A bit written with 1 is cleared even if hardware sets it in the same cycle.
  logic [7:0] error_flags;
  logic [7:0] flag_set;
  logic [7:0] flag_clear;

  assign flag_set = {timeout_close,
                     |event_dropped_event,
                     |error_record,
                     |late_record,
                     lost_trigger,
                     |tag_event,
                     |dropped_event,
                     |framing_event};
  assign flag_clear = write_strobe[ADDR_ERROR_FLAGS] ? reg_wr_data[7:0] : 8'h00;

  load_register #(.WIDTH(8)) u_error_flags (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .load    ((|flag_set) | (|flag_clear)),
    .d       ((error_flags | flag_set) & ~flag_clear),
    .q       (error_flags)
  );

  // Peak occupancy
  logic [OCCUPANCY_BITS-1:0] peak_occupancy;

  load_register #(.WIDTH(OCCUPANCY_BITS)) u_peak_occupancy (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .load    (write_strobe[ADDR_PEAK_OCCUPANCY] | (occupancy > peak_occupancy)),
    .d       (write_strobe[ADDR_PEAK_OCCUPANCY] ? '0 : occupancy),
    .q       (peak_occupancy)
  );

  // Counters
  logic [15:0] lost_triggers;
  logic [15:0] events_sent;
  logic [15:0] late_records;
  logic [15:0] error_records;
  logic [15:0] framing_errors [NUM_COLUMNS];
  logic [15:0] dropped_hits [NUM_COLUMNS];
  logic [15:0] tag_errors [NUM_COLUMNS];

  event_counter #(.STEP_BITS(1)) u_lost_triggers (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .clear   (write_strobe[ADDR_LOST_TRIGGERS]),
    .step    (lost_trigger),
    .count   (lost_triggers)
  );

  event_counter #(.STEP_BITS(1)) u_events_sent (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .clear   (write_strobe[ADDR_EVENTS_SENT]),
    .step    (event_sent),
    .count   (events_sent)
  );

  event_counter #(.STEP_BITS(STEP_BITS)) u_late_records (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .clear   (write_strobe[ADDR_LATE_RECORDS]),
    .step    (count_ones(late_record)),
    .count   (late_records)
  );

  event_counter #(.STEP_BITS(STEP_BITS)) u_error_records (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .clear   (write_strobe[ADDR_ERROR_RECORDS]),
    .step    (count_ones(error_record)),
    .count   (error_records)
  );

  for (genvar c = 0; c < NUM_COLUMNS; c++) begin : g_column
    event_counter #(.STEP_BITS(1)) u_framing_errors (
      .clk     (clk_core),
      .rst_n   (core_rst_n),
      .scan_en (scan_en),
      .clear   (write_strobe[ADDR_FRAMING_ERRORS + 7'(c)]),
      .step    (framing_event[c]),
      .count   (framing_errors[c])
    );

    event_counter #(.STEP_BITS(1)) u_dropped_hits (
      .clk     (clk_core),
      .rst_n   (core_rst_n),
      .scan_en (scan_en),
      .clear   (write_strobe[ADDR_DROPPED_HITS + 7'(c)]),
      .step    (dropped_event[c]),
      .count   (dropped_hits[c])
    );

    event_counter #(.STEP_BITS(1)) u_tag_errors (
      .clk     (clk_core),
      .rst_n   (core_rst_n),
      .scan_en (scan_en),
      .clear   (write_strobe[ADDR_TAG_ERRORS + 7'(c)]),
      .step    (tag_event[c]),
      .count   (tag_errors[c])
    );
  end

  // Read mux
  // The value is only loaded by the SPI slave's holding register, so it is
  // gated with the read enable and is zero between reads.
  logic [15:0] read_value;

  always_comb begin
    read_value = '0;
    case (reg_rd_addr)
      ADDR_CHIP_ID:           read_value = CHIP_ID;
      ADDR_COLUMN_ENABLE:     read_value = 16'(column_enable);
      ADDR_TIMEOUT:           read_value = timeout;
      ADDR_STATUS_THRESHOLD:  read_value = 16'(status_threshold_core);
      ADDR_TRIGGER_THRESHOLD: read_value = 16'(trigger_threshold_core);
      ADDR_ERROR_FLAGS:       read_value = 16'(error_flags);
      ADDR_ERROR_MASK:        read_value = 16'(error_mask);
      ADDR_STATUS:            read_value = {13'd0, draining, table_full, busy_core};
      ADDR_OCCUPANCY:         read_value = 16'(occupancy);
      ADDR_PEAK_OCCUPANCY:    read_value = 16'(peak_occupancy);
      ADDR_TRIGGER_COUNT:     read_value = issued;
      ADDR_LOST_TRIGGERS:     read_value = lost_triggers;
      ADDR_EVENTS_SENT:       read_value = events_sent;
      ADDR_LATE_RECORDS:      read_value = late_records;
      ADDR_ERROR_RECORDS:     read_value = error_records;
      ADDR_SCRATCH:           read_value = scratch;
      default: begin
        for (int c = 0; c < NUM_COLUMNS; c++) begin
          if (reg_rd_addr == ADDR_FRAMING_ERRORS + 7'(c)) begin
            read_value = framing_errors[c];
          end
          if (reg_rd_addr == ADDR_DROPPED_HITS + 7'(c)) begin
            read_value = dropped_hits[c];
          end
          if (reg_rd_addr == ADDR_TAG_ERRORS + 7'(c)) begin
            read_value = tag_errors[c];
          end
        end
      end
    endcase
  end

  assign reg_rd_data = reg_rd_en ? read_value : '0;

  // Shadow handshake, core side
  localparam int CONFIG_BITS = NUM_COLUMNS + 9 + 6;
  localparam logic [CONFIG_BITS-1:0] CONFIG_RESET =
    {COLUMN_ENABLE_RESET, STATUS_THRESHOLD_RESET, TRIGGER_THRESHOLD_RESET};

  logic [CONFIG_BITS-1:0] config_live;
  logic [CONFIG_BITS-1:0] config_held;
  logic                   config_req;
  logic                   config_ack;
  logic                   config_ack_core;
  logic                   config_idle;

  assign config_live = {column_enable, status_threshold_core, trigger_threshold_core};
  assign config_idle = (config_req == config_ack_core);

  sync_2ff #(.WIDTH(1)) u_config_ack_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (config_ack),
    .q     (config_ack_core)
  );

  logic config_load;
  logic config_clk;

  assign config_load = !core_rst_n || (config_idle && (config_live != config_held));

  clock_gate u_config_gate (
    .clk         (clk_core),
    .enable      (config_load),
    .test_enable (scan_en),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      config_held <= CONFIG_RESET;
      config_req  <= 1'b0;
    end else begin
      config_held <= config_live;
      config_req  <= ~config_req;
    end
  end

  // Shadow handshake, bunch side
  logic config_req_bunch;

  sync_2ff #(.WIDTH(1)) u_config_req_sync (
    .clk   (clk_bunch),
    .rst_n (bunch_rst_n),
    .d     (config_req),
    .q     (config_req_bunch)
  );

  always_ff @(posedge clk_bunch or negedge bunch_rst_n) begin
    if (!bunch_rst_n) begin
      column_enable_bunch <= COLUMN_ENABLE_RESET;
      status_threshold    <= STATUS_THRESHOLD_RESET;
      trigger_threshold   <= TRIGGER_THRESHOLD_RESET;
      config_ack          <= 1'b0;
    end else if (config_req_bunch != config_ack) begin
      {column_enable_bunch, status_threshold, trigger_threshold} <= config_held;
      config_ack <= config_req_bunch;
    end
  end

  // Error level
  // The level crosses on a plain synchronizer rather than the shadow handshake,
  // so that the pad follows ERROR_FLAGS within four bunch cycles.
  logic error_level;
  logic error_level_bunch;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      error_level <= 1'b0;
    end else begin
      error_level <= |(error_flags & error_mask);
    end
  end

  sync_2ff #(.WIDTH(1)) u_error_sync (
    .clk   (clk_bunch),
    .rst_n (bunch_rst_n),
    .d     (error_level),
    .q     (error_level_bunch)
  );

  always_ff @(posedge clk_bunch or negedge bunch_rst_n) begin
    if (!bunch_rst_n) begin
      error <= 1'b0;
    end else begin
      error <= error_level_bunch;
    end
  end

endmodule

// Chip and datapath resets for every clock domain, and the soft reset sequence.
// The pad reset is taken up by one synchronizer per domain. The datapath starts when
// the core, bunch and link domains are all out of reset and no soft reset is active,
// and dp_start is then taken up by three more synchronizers. A soft reset request holds
// soft_busy from the request until the bunch domain reports the datapath out of reset again.
module reset_ctrl
  import roc_pkg::*;
(
  input  logic clk_core,
  input  logic clk_bunch,
  input  logic clk_link,
  input  logic clk_spi,
  input  logic rst_n,
  input  logic test_mode,
  input  logic soft_reset_req,
  output logic core_rst_n,
  output logic bunch_rst_n,
  output logic link_rst_n,
  output logic spi_rst_n,
  output logic dp_core_rst_n,
  output logic dp_bunch_rst_n,
  output logic dp_link_rst_n,
  output logic soft_busy,
  output logic force_busy,
  output logic rx_hold
);

  // Chip resets
  reset_sync u_core_sync (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n_out  (core_rst_n)
  );

  reset_sync u_bunch_sync (
    .clk        (clk_bunch),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n_out  (bunch_rst_n)
  );

  reset_sync u_link_sync (
    .clk        (clk_link),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n_out  (link_rst_n)
  );

  reset_sync u_spi_sync (
    .clk        (clk_spi),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n_out  (spi_rst_n)
  );

  // Soft reset sequence
  localparam int PHASE_BITS = $clog2(SOFT_RESET_LEAD + 1);

  // soft_hold rises this many core cycles before the datapath reset, which is more than its
  // synchronizer into the bunch domain takes (three bunch cycles)
  localparam int HOLD_LEAD = 16;

  typedef enum logic [1:0] {
    SOFT_IDLE,
    SOFT_LEAD,
    SOFT_ACTIVE,
    SOFT_WAIT
  } soft_state_t;

  soft_state_t           soft_state;
  logic [PHASE_BITS-1:0] soft_count;
  logic                  soft_active;
  logic                  soft_hold;
  logic                  datapath_ready_core;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      soft_state  <= SOFT_IDLE;
      soft_count  <= '0;
      soft_busy   <= 1'b0;
      soft_active <= 1'b0;
      soft_hold   <= 1'b0;
    end else begin
      case (soft_state)
        SOFT_IDLE: begin
          if (soft_reset_req) begin
            soft_state <= SOFT_LEAD;
            soft_count <= PHASE_BITS'(SOFT_RESET_LEAD - 1);
            soft_busy  <= 1'b1;
          end
        end
        SOFT_LEAD: begin
          soft_count <= soft_count - 1'b1;
          if (soft_count == PHASE_BITS'(HOLD_LEAD)) begin
            soft_hold <= 1'b1;
          end
          if (soft_count == '0) begin
            soft_state  <= SOFT_ACTIVE;
            soft_count  <= PHASE_BITS'(SOFT_RESET_LENGTH - 1);
            soft_active <= 1'b1;
          end
        end
        SOFT_ACTIVE: begin
          soft_count <= soft_count - 1'b1;
          if (soft_count == '0) begin
            soft_state  <= SOFT_WAIT;
            soft_active <= 1'b0;
            soft_hold   <= 1'b0;
          end
        end
        default: begin
          // The ready report went low within the active phase, which is far
          // longer than its synchronizer, so a high value here is the new one.
          if (datapath_ready_core) begin
            soft_state <= SOFT_IDLE;
            soft_busy  <= 1'b0;
          end
        end
      endcase
    end
  end

  // Datapath resets
  // soft_active is masked in test mode because scan shifting toggles it, and
  // it would otherwise clear the datapath synchronizers in the middle of a chain.
  logic dp_start;

  assign dp_start = core_rst_n & bunch_rst_n & link_rst_n & (~soft_active | test_mode);

  reset_sync u_dp_core_sync (
    .clk        (clk_core),
    .rst_n      (dp_start),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n_out  (dp_core_rst_n)
  );

  reset_sync u_dp_bunch_sync (
    .clk        (clk_bunch),
    .rst_n      (dp_start),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n_out  (dp_bunch_rst_n)
  );

  reset_sync u_dp_link_sync (
    .clk        (clk_link),
    .rst_n      (dp_start),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n_out  (dp_link_rst_n)
  );

  // Forced busy in the bunch domain
  logic dp_core_bunch;
  logic dp_link_bunch;
  logic soft_busy_bunch;
  logic datapath_ready;

  sync_2ff #(.WIDTH(2)) u_dp_state_sync (
    .clk   (clk_bunch),
    .rst_n (dp_bunch_rst_n),
    .d     ({dp_core_rst_n, dp_link_rst_n}),
    .q     ({dp_core_bunch, dp_link_bunch})
  );

  sync_2ff #(.WIDTH(1)) u_soft_busy_sync (
    .clk   (clk_bunch),
    .rst_n (bunch_rst_n),
    .d     (soft_busy),
    .q     (soft_busy_bunch)
  );

  always_ff @(posedge clk_bunch or negedge dp_bunch_rst_n) begin
    if (!dp_bunch_rst_n) begin
      datapath_ready <= 1'b0;
      force_busy     <= 1'b1;
    end else begin
      datapath_ready <= dp_core_bunch & dp_link_bunch;
      force_busy     <= ~(dp_core_bunch & dp_link_bunch) | soft_busy_bunch;
    end
  end

  // Receiver error hold
  // The datapath reset reaches the receivers' registers at a time unrelated to clk_bunch, and a
  // bunch edge in the middle of it can see a half-cleared word. Their error toggles are held from
  // before the reset until it has ended, so that the soft reset never counts an error.
  sync_2ff #(.WIDTH(1)) u_rx_hold_sync (
    .clk   (clk_bunch),
    .rst_n (bunch_rst_n),
    .d     (soft_hold),
    .q     (rx_hold)
  );

  // Ready report to the core
  sync_2ff #(.WIDTH(1)) u_ready_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (datapath_ready),
    .q     (datapath_ready_core)
  );

endmodule

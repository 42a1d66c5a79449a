// bahia-roc chip top: pad ring, clock roots with their test muxes, scan outputs and the core.
// Pad instances are named u_pad_<port> for the floorplan script.
module bahia_roc (
  input  logic [3:0] hit0_data,
  input  logic       hit0_frame,
  input  logic [3:0] hit1_data,
  input  logic       hit1_frame,
  input  logic [3:0] hit2_data,
  input  logic       hit2_frame,
  input  logic [3:0] hit3_data,
  input  logic       hit3_frame,
  input  logic [3:0] hit4_data,
  input  logic       hit4_frame,
  input  logic [3:0] hit5_data,
  input  logic       hit5_frame,
  input  logic       clk_link,
  output logic       link_clk_out,
  output logic [7:0] link_data,
  output logic       link_frame,
  input  logic       clk_bunch,
  input  logic       trigger,
  input  logic       bcr,
  input  logic       clk_core,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  input  logic       rst_n,
  output logic       busy,
  output logic       error,
  input  logic       scan_en,
  input  logic       test_mode,
  inout  wire        mon_a,
  inout  wire        mon_b
);

  logic [23:0] hit_data_pad;
  logic [5:0]  hit_frame_pad;
  logic        clk_link_pad;
  logic        clk_bunch_pad;
  logic        trigger_pad;
  logic        bcr_pad;
  logic        clk_core_pad;
  logic        spi_sclk_pad;
  logic        spi_cs_n_pad;
  logic        spi_mosi_pad;
  logic        rst_n_pad;
  logic        scan_en_pad;
  logic        test_mode_pad;
  logic        link_clk_out_core;
  logic [7:0]  link_data_core;
  logic        link_frame_core;
  logic        spi_miso_core;
  logic        busy_core;
  logic        error_core;

  sg13g2_IOPadIn u_pad_hit0_data_0 (.pad(hit0_data[0]), .p2c(hit_data_pad[0]));
  sg13g2_IOPadIn u_pad_hit0_data_1 (.pad(hit0_data[1]), .p2c(hit_data_pad[1]));
  sg13g2_IOPadIn u_pad_hit0_data_2 (.pad(hit0_data[2]), .p2c(hit_data_pad[2]));
  sg13g2_IOPadIn u_pad_hit0_data_3 (.pad(hit0_data[3]), .p2c(hit_data_pad[3]));
  sg13g2_IOPadIn u_pad_hit0_frame (.pad(hit0_frame), .p2c(hit_frame_pad[0]));
  sg13g2_IOPadIn u_pad_hit1_data_0 (.pad(hit1_data[0]), .p2c(hit_data_pad[4]));
  sg13g2_IOPadIn u_pad_hit1_data_1 (.pad(hit1_data[1]), .p2c(hit_data_pad[5]));
  sg13g2_IOPadIn u_pad_hit1_data_2 (.pad(hit1_data[2]), .p2c(hit_data_pad[6]));
  sg13g2_IOPadIn u_pad_hit1_data_3 (.pad(hit1_data[3]), .p2c(hit_data_pad[7]));
  sg13g2_IOPadIn u_pad_hit1_frame (.pad(hit1_frame), .p2c(hit_frame_pad[1]));
  sg13g2_IOPadIn u_pad_hit2_data_0 (.pad(hit2_data[0]), .p2c(hit_data_pad[8]));
  sg13g2_IOPadIn u_pad_hit2_data_1 (.pad(hit2_data[1]), .p2c(hit_data_pad[9]));
  sg13g2_IOPadIn u_pad_hit2_data_2 (.pad(hit2_data[2]), .p2c(hit_data_pad[10]));
  sg13g2_IOPadIn u_pad_hit2_data_3 (.pad(hit2_data[3]), .p2c(hit_data_pad[11]));
  sg13g2_IOPadIn u_pad_hit2_frame (.pad(hit2_frame), .p2c(hit_frame_pad[2]));
  sg13g2_IOPadIn u_pad_hit3_data_0 (.pad(hit3_data[0]), .p2c(hit_data_pad[12]));
  sg13g2_IOPadIn u_pad_hit3_data_1 (.pad(hit3_data[1]), .p2c(hit_data_pad[13]));
  sg13g2_IOPadIn u_pad_hit3_data_2 (.pad(hit3_data[2]), .p2c(hit_data_pad[14]));
  sg13g2_IOPadIn u_pad_hit3_data_3 (.pad(hit3_data[3]), .p2c(hit_data_pad[15]));
  sg13g2_IOPadIn u_pad_hit3_frame (.pad(hit3_frame), .p2c(hit_frame_pad[3]));
  sg13g2_IOPadIn u_pad_hit4_data_0 (.pad(hit4_data[0]), .p2c(hit_data_pad[16]));
  sg13g2_IOPadIn u_pad_hit4_data_1 (.pad(hit4_data[1]), .p2c(hit_data_pad[17]));
  sg13g2_IOPadIn u_pad_hit4_data_2 (.pad(hit4_data[2]), .p2c(hit_data_pad[18]));
  sg13g2_IOPadIn u_pad_hit4_data_3 (.pad(hit4_data[3]), .p2c(hit_data_pad[19]));
  sg13g2_IOPadIn u_pad_hit4_frame (.pad(hit4_frame), .p2c(hit_frame_pad[4]));
  sg13g2_IOPadIn u_pad_hit5_data_0 (.pad(hit5_data[0]), .p2c(hit_data_pad[20]));
  sg13g2_IOPadIn u_pad_hit5_data_1 (.pad(hit5_data[1]), .p2c(hit_data_pad[21]));
  sg13g2_IOPadIn u_pad_hit5_data_2 (.pad(hit5_data[2]), .p2c(hit_data_pad[22]));
  sg13g2_IOPadIn u_pad_hit5_data_3 (.pad(hit5_data[3]), .p2c(hit_data_pad[23]));
  sg13g2_IOPadIn u_pad_hit5_frame (.pad(hit5_frame), .p2c(hit_frame_pad[5]));

  // Output link pads
  sg13g2_IOPadIn u_pad_clk_link (.pad(clk_link), .p2c(clk_link_pad));
  sg13g2_IOPadOut16mA u_pad_link_clk_out (.pad(link_clk_out), .c2p(link_clk_out_core));
  sg13g2_IOPadOut16mA u_pad_link_data_0 (.pad(link_data[0]), .c2p(link_data_core[0]));
  sg13g2_IOPadOut16mA u_pad_link_data_1 (.pad(link_data[1]), .c2p(link_data_core[1]));
  sg13g2_IOPadOut16mA u_pad_link_data_2 (.pad(link_data[2]), .c2p(link_data_core[2]));
  sg13g2_IOPadOut16mA u_pad_link_data_3 (.pad(link_data[3]), .c2p(link_data_core[3]));
  sg13g2_IOPadOut16mA u_pad_link_data_4 (.pad(link_data[4]), .c2p(link_data_core[4]));
  sg13g2_IOPadOut16mA u_pad_link_data_5 (.pad(link_data[5]), .c2p(link_data_core[5]));
  sg13g2_IOPadOut16mA u_pad_link_data_6 (.pad(link_data[6]), .c2p(link_data_core[6]));
  sg13g2_IOPadOut16mA u_pad_link_data_7 (.pad(link_data[7]), .c2p(link_data_core[7]));
  sg13g2_IOPadOut16mA u_pad_link_frame (.pad(link_frame), .c2p(link_frame_core));

  // Control pads
  sg13g2_IOPadIn u_pad_clk_bunch (.pad(clk_bunch), .p2c(clk_bunch_pad));
  sg13g2_IOPadIn u_pad_trigger (.pad(trigger), .p2c(trigger_pad));
  sg13g2_IOPadIn u_pad_bcr (.pad(bcr), .p2c(bcr_pad));
  sg13g2_IOPadIn u_pad_clk_core (.pad(clk_core), .p2c(clk_core_pad));
  sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(spi_sclk_pad));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_pad));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_pad));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_pad));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_pad));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_pad));
  sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_core));
  sg13g2_IOPadOut16mA u_pad_busy (.pad(busy), .c2p(busy_core));
  sg13g2_IOPadOut16mA u_pad_error (.pad(error), .c2p(error_core));

  // Monitor pads, wired to the keep-out edge by the floorplan
  sg13g2_IOPadAnalog u_pad_mon_a (.pad(mon_a), .padres());
  sg13g2_IOPadAnalog u_pad_mon_b (.pad(mon_b), .padres());

  // Supply pads, one of each kind per edge
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_w ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_w ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_s ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_s ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_e ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_e ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_n ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n ();

  // Clock roots
  // In test mode every domain runs from the core clock pad. The core root has a
  // mux too, so that all four roots see the same cell delay in capture.
  logic clk_core_root;
  logic clk_bunch_root;
  logic clk_link_root;
  logic clk_spi_root;

  clock_mux u_clk_core_mux (
    .clk0    (clk_core_pad),
    .clk1    (clk_core_pad),
    .select  (test_mode_pad),
    .clk_out (clk_core_root)
  );

  clock_mux u_clk_bunch_mux (
    .clk0    (clk_bunch_pad),
    .clk1    (clk_core_pad),
    .select  (test_mode_pad),
    .clk_out (clk_bunch_root)
  );

  clock_mux u_clk_link_mux (
    .clk0    (clk_link_pad),
    .clk1    (clk_core_pad),
    .select  (test_mode_pad),
    .clk_out (clk_link_root)
  );

  clock_mux u_clk_spi_mux (
    .clk0    (spi_sclk_pad),
    .clk1    (clk_core_pad),
    .select  (test_mode_pad),
    .clk_out (clk_spi_root)
  );

  assign link_clk_out_core = clk_link_root;

  // Core
  logic [7:0] link_data_func;

  roc_core u_core (
    .clk_core    (clk_core_root),
    .clk_bunch   (clk_bunch_root),
    .clk_link    (clk_link_root),
    .clk_spi     (clk_spi_root),
    .rst_n       (rst_n_pad),
    .test_mode   (test_mode_pad),
    .scan_en     (scan_en_pad),
    .hit_data    (hit_data_pad),
    .hit_frame   (hit_frame_pad),
    .trigger     (trigger_pad),
    .bcr         (bcr_pad),
    .spi_cs_n    (spi_cs_n_pad),
    .spi_mosi    (spi_mosi_pad),
    .spi_miso    (spi_miso_core),
    .busy        (busy_core),
    .error       (error_core),
    .link_data   (link_data_func),
    .link_frame  (link_frame_core)
  );

  // Scan outputs
  // The chain ends are tied low here and connected when the chains are stitched.
  logic [3:0] scan_out;

  assign scan_out = 4'b0000;

  for (genvar i = 0; i < 4; i++) begin : g_scan_out
    scan_out_mux u_scan_out_mux (
      .data_in  (link_data_func[i]),
      .scan_in  (scan_out[i]),
      .test_mode(test_mode_pad),
      .data_out (link_data_core[i])
    );
  end

  assign link_data_core[7:4] = link_data_func[7:4];

endmodule

// Hawfinch-ECC chip and pad ring

module hawfinch_chip (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        rc_clk,
  input  logic [7:0]  rc_data,
  input  logic        rc_erasure,
  input  logic        rc_valid,
  input  logic        rc_block_start,

  input  logic        host_clk,
  output logic        host_clk_out,
  output logic [15:0] host_data,
  output logic        host_valid,
  output logic        host_last,
  input  logic        host_ready,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq
);

  logic        core_clk_to_core;
  logic        rst_n_to_core;
  logic        scan_en_to_core;
  logic        test_mode_to_core;
  logic        rc_clk_to_core;
  logic [7:0]  rc_data_to_core;
  logic        rc_erasure_to_core;
  logic        rc_valid_to_core;
  logic        rc_block_start_to_core;
  logic        host_clk_to_core;
  logic        host_ready_to_core;
  logic        spi_sclk_to_core;
  logic        spi_cs_n_to_core;
  logic        spi_mosi_to_core;

  logic        host_clk_out_from_core;
  logic [15:0] host_data_from_core;
  logic        host_valid_from_core;
  logic        host_last_from_core;
  logic        spi_miso_from_core;
  logic        irq_from_core;

  // West side, south to north
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_w0 ();
  (* keep *)
  sg13g2_IOPadVss u_pad_vss_w0 ();
  sg13g2_IOPadIn u_pad_rc_data_0 (.pad(rc_data[0]), .p2c(rc_data_to_core[0]));
  sg13g2_IOPadIn u_pad_rc_data_1 (.pad(rc_data[1]), .p2c(rc_data_to_core[1]));
  sg13g2_IOPadIn u_pad_rc_data_2 (.pad(rc_data[2]), .p2c(rc_data_to_core[2]));
  sg13g2_IOPadIn u_pad_rc_data_3 (.pad(rc_data[3]), .p2c(rc_data_to_core[3]));
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_w0 ();
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();
  sg13g2_IOPadIn u_pad_rc_erasure (.pad(rc_erasure), .p2c(rc_erasure_to_core));
  sg13g2_IOPadIn u_pad_rc_clk (.pad(rc_clk), .p2c(rc_clk_to_core));
  sg13g2_IOPadIn u_pad_rc_valid (.pad(rc_valid), .p2c(rc_valid_to_core));
  sg13g2_IOPadIn u_pad_rc_block_start (.pad(rc_block_start), .p2c(rc_block_start_to_core));
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_w1 ();
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_w1 ();
  sg13g2_IOPadIn u_pad_rc_data_4 (.pad(rc_data[4]), .p2c(rc_data_to_core[4]));
  sg13g2_IOPadIn u_pad_rc_data_5 (.pad(rc_data[5]), .p2c(rc_data_to_core[5]));
  sg13g2_IOPadIn u_pad_rc_data_6 (.pad(rc_data[6]), .p2c(rc_data_to_core[6]));
  sg13g2_IOPadIn u_pad_rc_data_7 (.pad(rc_data[7]), .p2c(rc_data_to_core[7]));
  (* keep *)
  sg13g2_IOPadVss u_pad_vss_w1 ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_w1 ();

  // North side, west to east
  (* keep *)
  sg13g2_IOPadVss u_pad_vss_n0 ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_n0 ();
  sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(spi_sclk_to_core));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_to_core));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_to_core));
  sg13g2_IOPadOut30mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_from_core));
  sg13g2_IOPadOut30mA u_pad_irq (.pad(irq), .c2p(irq_from_core));
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_n0 ();
  (* keep *)
  sg13g2_IOPadVss u_pad_vss_n1 ();
  sg13g2_IOPadOut30mA u_pad_host_data_15 (.pad(host_data[15]), .c2p(host_data_from_core[15]));
  sg13g2_IOPadOut30mA u_pad_host_data_14 (.pad(host_data[14]), .c2p(host_data_from_core[14]));
  sg13g2_IOPadOut30mA u_pad_host_data_13 (.pad(host_data[13]), .c2p(host_data_from_core[13]));
  sg13g2_IOPadOut30mA u_pad_host_data_12 (.pad(host_data[12]), .c2p(host_data_from_core[12]));
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_n1 ();
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_n1 ();
  sg13g2_IOPadOut30mA u_pad_host_last (.pad(host_last), .c2p(host_last_from_core));
  sg13g2_IOPadOut30mA u_pad_host_valid (.pad(host_valid), .c2p(host_valid_from_core));
  sg13g2_IOPadIn u_pad_host_ready (.pad(host_ready), .p2c(host_ready_to_core));
  sg13g2_IOPadIn u_pad_host_clk (.pad(host_clk), .p2c(host_clk_to_core));

  // East side, north to south
  sg13g2_IOPadOut30mA u_pad_host_clk_out (.pad(host_clk_out), .c2p(host_clk_out_from_core));
  (* keep *)
  sg13g2_IOPadVss u_pad_vss_e0 ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_e0 ();
  sg13g2_IOPadOut30mA u_pad_host_data_11 (.pad(host_data[11]), .c2p(host_data_from_core[11]));
  sg13g2_IOPadOut30mA u_pad_host_data_10 (.pad(host_data[10]), .c2p(host_data_from_core[10]));
  sg13g2_IOPadOut30mA u_pad_host_data_9 (.pad(host_data[9]), .c2p(host_data_from_core[9]));
  sg13g2_IOPadOut30mA u_pad_host_data_8 (.pad(host_data[8]), .c2p(host_data_from_core[8]));
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_e0 ();
  sg13g2_IOPadOut30mA u_pad_host_data_7 (.pad(host_data[7]), .c2p(host_data_from_core[7]));
  sg13g2_IOPadOut30mA u_pad_host_data_6 (.pad(host_data[6]), .c2p(host_data_from_core[6]));
  sg13g2_IOPadOut30mA u_pad_host_data_5 (.pad(host_data[5]), .c2p(host_data_from_core[5]));
  sg13g2_IOPadOut30mA u_pad_host_data_4 (.pad(host_data[4]), .c2p(host_data_from_core[4]));
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
  sg13g2_IOPadOut30mA u_pad_host_data_3 (.pad(host_data[3]), .c2p(host_data_from_core[3]));
  sg13g2_IOPadOut30mA u_pad_host_data_2 (.pad(host_data[2]), .c2p(host_data_from_core[2]));
  sg13g2_IOPadOut30mA u_pad_host_data_1 (.pad(host_data[1]), .c2p(host_data_from_core[1]));
  sg13g2_IOPadOut30mA u_pad_host_data_0 (.pad(host_data[0]), .c2p(host_data_from_core[0]));
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_e1 ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_e1 ();
  (* keep *)
  sg13g2_IOPadVss u_pad_vss_e1 ();

  // South side, west to east
  sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_clk_to_core));
  (* keep *)
  sg13g2_IOPadVss u_pad_vss_s0 ();
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_s0 ();
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_s0 ();
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_to_core));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_to_core));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_to_core));
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_s1 ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_s1 ();
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_s2 ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_s2 ();
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_s3 ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_s3 ();
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_s4 ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_s4 ();
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_s5 ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_s5 ();
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_s1 ();
  (* keep *)
  sg13g2_IOPadVss u_pad_vss_s1 ();

  // Core
  hawfinch_core u_core (
    .core_clk       (core_clk_to_core),
    .rst_n          (rst_n_to_core),
    .scan_en        (scan_en_to_core),
    .test_mode      (test_mode_to_core),
    .rc_clk         (rc_clk_to_core),
    .rc_data        (rc_data_to_core),
    .rc_erasure     (rc_erasure_to_core),
    .rc_valid       (rc_valid_to_core),
    .rc_block_start (rc_block_start_to_core),
    .host_clk       (host_clk_to_core),
    .host_clk_out   (host_clk_out_from_core),
    .host_data      (host_data_from_core),
    .host_valid     (host_valid_from_core),
    .host_last      (host_last_from_core),
    .host_ready     (host_ready_to_core),
    .spi_sclk       (spi_sclk_to_core),
    .spi_cs_n       (spi_cs_n_to_core),
    .spi_mosi       (spi_mosi_to_core),
    .spi_miso       (spi_miso_from_core),
    .irq            (irq_from_core)
  );

endmodule

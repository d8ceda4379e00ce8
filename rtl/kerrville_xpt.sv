// -----------------------------------------------------------------------------
// kerrville_xpt.sv    Chip top: pad ring, scan-out select and core
// -----------------------------------------------------------------------------

module kerrville_xpt #(
  parameter int QUEUE_DEPTH = 16
) (
  input  wire  [15:0] link_in_data,
  input  wire         link_in_fs,
  input  wire         link_in_clk,
  input  wire         field_marker,
  output wire  [15:0] link_out_data,
  output wire         link_out_fs,
  output wire         link_out_clk,
  input  wire         spi_sclk,
  input  wire         spi_cs_n,
  inout  wire  [3:0]  spi_io,
  output wire         irq,
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire         scan_clk,
  inout  wire  [1:0]  pm_pad
);

  // ---------------------------------------------------------------------------
  // Signals
  // ---------------------------------------------------------------------------

  logic [15:0] link_in_data_p2c;
  logic        link_in_fs_p2c;
  logic        link_in_clk_p2c;
  logic        field_marker_p2c;
  logic [15:0] link_out_data_core;
  logic [15:0] link_out_data_c2p;
  logic        link_out_fs_c2p;
  logic        link_out_clk_c2p;
  logic        spi_sclk_p2c;
  logic        spi_cs_n_p2c;
  logic [3:0]  spi_io_p2c;
  logic [3:0]  spi_io_c2p;
  logic        spi_io_enable;
  logic        irq_c2p;
  logic        core_clk_p2c;
  logic        rst_n_p2c;
  logic        test_mode_p2c;
  logic        scan_en_p2c;
  logic        scan_clk_p2c;
  logic        shift_enable;

  // ---------------------------------------------------------------------------
  // Pad ring
  // ---------------------------------------------------------------------------

  // Pads are named by side and position, counted from the south end of the
  // west and east sides and from the west end of the north and south sides.
  // Supply and reserved pads have nothing that reads them, so they are kept.
  // The reserved pads beside the process monitor's keep-out are analog pads,
  // which connect the bond pad to padres through the ESD clamps and a series
  // resistor, with no input buffer to draw current from a floating or
  // mid-rail level and no driver to fight the monitor. Each has its port,
  // pm_pad, on its pad pin and bond pad, and nothing inside the chip joins it.

  // West, south to north
  (* keep *) sg13g2_IOPadAnalog    pad_w_00 (.pad (pm_pad[0]), .padres ());
  (* keep *) sg13g2_IOPadIOVdd     pad_w_01 ();
  (* keep *) sg13g2_IOPadVdd       pad_w_02 ();
  (* keep *) sg13g2_IOPadVss       pad_w_03 ();
  sg13g2_IOPadIn        pad_w_04 (.pad (link_in_data[0]), .p2c (link_in_data_p2c[0]));
  sg13g2_IOPadIn        pad_w_05 (.pad (link_in_data[1]), .p2c (link_in_data_p2c[1]));
  sg13g2_IOPadIn        pad_w_06 (.pad (link_in_data[2]), .p2c (link_in_data_p2c[2]));
  sg13g2_IOPadIn        pad_w_07 (.pad (link_in_data[3]), .p2c (link_in_data_p2c[3]));
  sg13g2_IOPadIn        pad_w_08 (.pad (link_in_data[4]), .p2c (link_in_data_p2c[4]));
  sg13g2_IOPadIn        pad_w_09 (.pad (link_in_data[5]), .p2c (link_in_data_p2c[5]));
  sg13g2_IOPadIn        pad_w_10 (.pad (link_in_data[6]), .p2c (link_in_data_p2c[6]));
  sg13g2_IOPadIn        pad_w_11 (.pad (link_in_data[7]), .p2c (link_in_data_p2c[7]));
  sg13g2_IOPadIn        pad_w_12 (.pad (link_in_clk), .p2c (link_in_clk_p2c));
  sg13g2_IOPadIn        pad_w_13 (.pad (link_in_fs), .p2c (link_in_fs_p2c));
  sg13g2_IOPadIn        pad_w_14 (.pad (link_in_data[8]), .p2c (link_in_data_p2c[8]));
  sg13g2_IOPadIn        pad_w_15 (.pad (link_in_data[9]), .p2c (link_in_data_p2c[9]));
  sg13g2_IOPadIn        pad_w_16 (.pad (link_in_data[10]), .p2c (link_in_data_p2c[10]));
  sg13g2_IOPadIn        pad_w_17 (.pad (link_in_data[11]), .p2c (link_in_data_p2c[11]));
  sg13g2_IOPadIn        pad_w_18 (.pad (link_in_data[12]), .p2c (link_in_data_p2c[12]));
  sg13g2_IOPadIn        pad_w_19 (.pad (link_in_data[13]), .p2c (link_in_data_p2c[13]));
  sg13g2_IOPadIn        pad_w_20 (.pad (link_in_data[14]), .p2c (link_in_data_p2c[14]));
  sg13g2_IOPadIn        pad_w_21 (.pad (link_in_data[15]), .p2c (link_in_data_p2c[15]));

  // North, west to east
  (* keep *) sg13g2_IOPadIOVss     pad_n_00 ();
  sg13g2_IOPadIn        pad_n_01 (.pad (field_marker), .p2c (field_marker_p2c));
  sg13g2_IOPadIn        pad_n_02 (.pad (rst_n), .p2c (rst_n_p2c));
  (* keep *) sg13g2_IOPadIOVdd     pad_n_03 ();
  (* keep *) sg13g2_IOPadIOVss     pad_n_04 ();
  (* keep *) sg13g2_IOPadVdd       pad_n_05 ();
  (* keep *) sg13g2_IOPadVss       pad_n_06 ();
  (* keep *) sg13g2_IOPadIOVdd     pad_n_07 ();
  (* keep *) sg13g2_IOPadIOVss     pad_n_08 ();
  (* keep *) sg13g2_IOPadVdd       pad_n_09 ();
  sg13g2_IOPadIn        pad_n_10 (.pad (core_clk), .p2c (core_clk_p2c));
  (* keep *) sg13g2_IOPadVss       pad_n_11 ();
  (* keep *) sg13g2_IOPadIOVdd     pad_n_12 ();
  sg13g2_IOPadIn        pad_n_13 (.pad (spi_sclk), .p2c (spi_sclk_p2c));
  sg13g2_IOPadIn        pad_n_14 (.pad (spi_cs_n), .p2c (spi_cs_n_p2c));
  sg13g2_IOPadInOut16mA pad_n_15 (.pad (spi_io[0]), .c2p (spi_io_c2p[0]), .c2p_en (spi_io_enable), .p2c (spi_io_p2c[0]));
  sg13g2_IOPadInOut16mA pad_n_16 (.pad (spi_io[1]), .c2p (spi_io_c2p[1]), .c2p_en (spi_io_enable), .p2c (spi_io_p2c[1]));
  sg13g2_IOPadInOut16mA pad_n_17 (.pad (spi_io[2]), .c2p (spi_io_c2p[2]), .c2p_en (spi_io_enable), .p2c (spi_io_p2c[2]));
  sg13g2_IOPadInOut16mA pad_n_18 (.pad (spi_io[3]), .c2p (spi_io_c2p[3]), .c2p_en (spi_io_enable), .p2c (spi_io_p2c[3]));
  (* keep *) sg13g2_IOPadIOVss     pad_n_19 ();
  sg13g2_IOPadOut16mA   pad_n_20 (.pad (irq), .c2p (irq_c2p));
  (* keep *) sg13g2_IOPadIOVdd     pad_n_21 ();

  // East, south to north
  (* keep *) sg13g2_IOPadVdd       pad_e_00 ();
  (* keep *) sg13g2_IOPadVss       pad_e_01 ();
  sg13g2_IOPadOut16mA   pad_e_02 (.pad (link_out_data[0]), .c2p (link_out_data_c2p[0]));
  sg13g2_IOPadOut16mA   pad_e_03 (.pad (link_out_data[1]), .c2p (link_out_data_c2p[1]));
  sg13g2_IOPadOut16mA   pad_e_04 (.pad (link_out_data[2]), .c2p (link_out_data_c2p[2]));
  sg13g2_IOPadOut16mA   pad_e_05 (.pad (link_out_data[3]), .c2p (link_out_data_c2p[3]));
  sg13g2_IOPadOut16mA   pad_e_06 (.pad (link_out_data[4]), .c2p (link_out_data_c2p[4]));
  sg13g2_IOPadOut16mA   pad_e_07 (.pad (link_out_data[5]), .c2p (link_out_data_c2p[5]));
  sg13g2_IOPadOut16mA   pad_e_08 (.pad (link_out_data[6]), .c2p (link_out_data_c2p[6]));
  sg13g2_IOPadOut16mA   pad_e_09 (.pad (link_out_data[7]), .c2p (link_out_data_c2p[7]));
  (* keep *) sg13g2_IOPadIOVdd     pad_e_10 ();
  sg13g2_IOPadOut16mA   pad_e_11 (.pad (link_out_clk), .c2p (link_out_clk_c2p));
  sg13g2_IOPadOut16mA   pad_e_12 (.pad (link_out_fs), .c2p (link_out_fs_c2p));
  (* keep *) sg13g2_IOPadIOVss     pad_e_13 ();
  sg13g2_IOPadOut16mA   pad_e_14 (.pad (link_out_data[8]), .c2p (link_out_data_c2p[8]));
  sg13g2_IOPadOut16mA   pad_e_15 (.pad (link_out_data[9]), .c2p (link_out_data_c2p[9]));
  sg13g2_IOPadOut16mA   pad_e_16 (.pad (link_out_data[10]), .c2p (link_out_data_c2p[10]));
  sg13g2_IOPadOut16mA   pad_e_17 (.pad (link_out_data[11]), .c2p (link_out_data_c2p[11]));
  sg13g2_IOPadOut16mA   pad_e_18 (.pad (link_out_data[12]), .c2p (link_out_data_c2p[12]));
  sg13g2_IOPadOut16mA   pad_e_19 (.pad (link_out_data[13]), .c2p (link_out_data_c2p[13]));
  sg13g2_IOPadOut16mA   pad_e_20 (.pad (link_out_data[14]), .c2p (link_out_data_c2p[14]));
  sg13g2_IOPadOut16mA   pad_e_21 (.pad (link_out_data[15]), .c2p (link_out_data_c2p[15]));

  // South, west to east
  (* keep *) sg13g2_IOPadAnalog    pad_s_00 (.pad (pm_pad[1]), .padres ());
  (* keep *) sg13g2_IOPadIOVdd     pad_s_01 ();
  (* keep *) sg13g2_IOPadIOVss     pad_s_02 ();
  (* keep *) sg13g2_IOPadIOVdd     pad_s_03 ();
  (* keep *) sg13g2_IOPadIOVss     pad_s_04 ();
  (* keep *) sg13g2_IOPadVdd       pad_s_05 ();
  (* keep *) sg13g2_IOPadVss       pad_s_06 ();
  (* keep *) sg13g2_IOPadIOVdd     pad_s_07 ();
  (* keep *) sg13g2_IOPadIOVss     pad_s_08 ();
  sg13g2_IOPadIn        pad_s_09 (.pad (test_mode), .p2c (test_mode_p2c));
  sg13g2_IOPadIn        pad_s_10 (.pad (scan_clk), .p2c (scan_clk_p2c));
  sg13g2_IOPadIn        pad_s_11 (.pad (scan_en), .p2c (scan_en_p2c));
  (* keep *) sg13g2_IOPadIOVdd     pad_s_12 ();
  (* keep *) sg13g2_IOPadIOVss     pad_s_13 ();
  (* keep *) sg13g2_IOPadIOVdd     pad_s_14 ();
  (* keep *) sg13g2_IOPadIOVss     pad_s_15 ();
  (* keep *) sg13g2_IOPadIOVdd     pad_s_16 ();
  (* keep *) sg13g2_IOPadIOVss     pad_s_17 ();
  (* keep *) sg13g2_IOPadIOVdd     pad_s_18 ();
  (* keep *) sg13g2_IOPadIOVss     pad_s_19 ();
  (* keep *) sg13g2_IOPadIOVdd     pad_s_20 ();
  (* keep *) sg13g2_IOPadIOVss     pad_s_21 ();

  // ---------------------------------------------------------------------------
  // Scan-out select
  // ---------------------------------------------------------------------------

  sg13g2_and2_1 u_shift_enable (
    .X (shift_enable),
    .A (test_mode_p2c),
    .B (scan_en_p2c)
  );

  scan_output_select u_scan_out_00 (
    .functional_data (link_out_data_core[0]),
    .shift_enable    (shift_enable),
    .pad_data        (link_out_data_c2p[0])
  );

  scan_output_select u_scan_out_01 (
    .functional_data (link_out_data_core[1]),
    .shift_enable    (shift_enable),
    .pad_data        (link_out_data_c2p[1])
  );

  scan_output_select u_scan_out_02 (
    .functional_data (link_out_data_core[2]),
    .shift_enable    (shift_enable),
    .pad_data        (link_out_data_c2p[2])
  );

  scan_output_select u_scan_out_03 (
    .functional_data (link_out_data_core[3]),
    .shift_enable    (shift_enable),
    .pad_data        (link_out_data_c2p[3])
  );

  scan_output_select u_scan_out_04 (
    .functional_data (link_out_data_core[4]),
    .shift_enable    (shift_enable),
    .pad_data        (link_out_data_c2p[4])
  );

  scan_output_select u_scan_out_05 (
    .functional_data (link_out_data_core[5]),
    .shift_enable    (shift_enable),
    .pad_data        (link_out_data_c2p[5])
  );

  scan_output_select u_scan_out_06 (
    .functional_data (link_out_data_core[6]),
    .shift_enable    (shift_enable),
    .pad_data        (link_out_data_c2p[6])
  );

  scan_output_select u_scan_out_07 (
    .functional_data (link_out_data_core[7]),
    .shift_enable    (shift_enable),
    .pad_data        (link_out_data_c2p[7])
  );

  scan_output_select u_scan_out_08 (
    .functional_data (link_out_data_core[8]),
    .shift_enable    (shift_enable),
    .pad_data        (link_out_data_c2p[8])
  );

  scan_output_select u_scan_out_09 (
    .functional_data (link_out_data_core[9]),
    .shift_enable    (shift_enable),
    .pad_data        (link_out_data_c2p[9])
  );

  scan_output_select u_scan_out_10 (
    .functional_data (link_out_data_core[10]),
    .shift_enable    (shift_enable),
    .pad_data        (link_out_data_c2p[10])
  );

  scan_output_select u_scan_out_11 (
    .functional_data (link_out_data_core[11]),
    .shift_enable    (shift_enable),
    .pad_data        (link_out_data_c2p[11])
  );

  scan_output_select u_scan_out_12 (
    .functional_data (link_out_data_core[12]),
    .shift_enable    (shift_enable),
    .pad_data        (link_out_data_c2p[12])
  );

  scan_output_select u_scan_out_13 (
    .functional_data (link_out_data_core[13]),
    .shift_enable    (shift_enable),
    .pad_data        (link_out_data_c2p[13])
  );

  scan_output_select u_scan_out_14 (
    .functional_data (link_out_data_core[14]),
    .shift_enable    (shift_enable),
    .pad_data        (link_out_data_c2p[14])
  );

  scan_output_select u_scan_out_15 (
    .functional_data (link_out_data_core[15]),
    .shift_enable    (shift_enable),
    .pad_data        (link_out_data_c2p[15])
  );

  // ---------------------------------------------------------------------------
  // Core
  // ---------------------------------------------------------------------------

  xpt_core #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_core (
    .core_clk      (core_clk_p2c),
    .link_in_clk   (link_in_clk_p2c),
    .spi_sclk      (spi_sclk_p2c),
    .scan_clk      (scan_clk_p2c),
    .rst_n         (rst_n_p2c),
    .test_mode     (test_mode_p2c),
    .scan_en       (scan_en_p2c),
    .link_in_data  (link_in_data_p2c),
    .link_in_fs    (link_in_fs_p2c),
    .field_marker  (field_marker_p2c),
    .link_out_data (link_out_data_core),
    .link_out_fs   (link_out_fs_c2p),
    .link_out_clk  (link_out_clk_c2p),
    .spi_cs_n      (spi_cs_n_p2c),
    .spi_io_in     (spi_io_p2c),
    .spi_io_out    (spi_io_c2p),
    .spi_io_enable (spi_io_enable),
    .irq           (irq_c2p)
  );

endmodule

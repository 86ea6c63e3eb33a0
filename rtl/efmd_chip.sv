// ============================================================================
// efmd_chip.sv   Pad ring, scan output mux and decoder core
// ============================================================================

module efmd_chip (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire         fe_clk,
  input  wire  [7:0]  fe_bits,
  input  wire  [7:0]  fe_wob,
  input  wire         fe_lpp,
  input  wire         hc_clk,
  input  wire         hc_rst_n,
  input  wire         hc_valid,
  input  wire  [3:0]  hc_data,
  output wire         ho_clk,
  output wire         ho_valid,
  output wire         ho_start,
  output wire  [15:0] ho_data
);

  // Core side of the pads
  logic       clk_core;
  logic       rst_n_core;
  logic       test_mode_core;
  logic       scan_en_core;
  logic       fe_clk_core;
  logic [7:0] fe_bits_core;
  logic [7:0] fe_wob_core;
  logic       fe_lpp_core;
  logic       hc_clk_core;
  logic       hc_rst_n_core;
  logic       hc_valid_core;
  logic [3:0] hc_data_core;
  logic       ho_clk_core;
  logic       ho_valid_core;
  logic       ho_start_core;
  logic [15:0] ho_data_core;
  logic [15:0] ho_data_func;
  logic [15:0] scan_out;

  // Input pads
  sg13g2_IOPadIn u_pad_clk (
    .pad (clk),
    .p2c (clk_core)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_core)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_core)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_core)
  );

  sg13g2_IOPadIn u_pad_fe_clk (
    .pad (fe_clk),
    .p2c (fe_clk_core)
  );

  sg13g2_IOPadIn u_pad_fe_lpp (
    .pad (fe_lpp),
    .p2c (fe_lpp_core)
  );

  sg13g2_IOPadIn u_pad_hc_clk (
    .pad (hc_clk),
    .p2c (hc_clk_core)
  );

  sg13g2_IOPadIn u_pad_hc_rst_n (
    .pad (hc_rst_n),
    .p2c (hc_rst_n_core)
  );

  sg13g2_IOPadIn u_pad_hc_valid (
    .pad (hc_valid),
    .p2c (hc_valid_core)
  );

  sg13g2_IOPadIn u_pad_fe_bits_0 (
    .pad (fe_bits[0]),
    .p2c (fe_bits_core[0])
  );

  sg13g2_IOPadIn u_pad_fe_bits_1 (
    .pad (fe_bits[1]),
    .p2c (fe_bits_core[1])
  );

  sg13g2_IOPadIn u_pad_fe_bits_2 (
    .pad (fe_bits[2]),
    .p2c (fe_bits_core[2])
  );

  sg13g2_IOPadIn u_pad_fe_bits_3 (
    .pad (fe_bits[3]),
    .p2c (fe_bits_core[3])
  );

  sg13g2_IOPadIn u_pad_fe_bits_4 (
    .pad (fe_bits[4]),
    .p2c (fe_bits_core[4])
  );

  sg13g2_IOPadIn u_pad_fe_bits_5 (
    .pad (fe_bits[5]),
    .p2c (fe_bits_core[5])
  );

  sg13g2_IOPadIn u_pad_fe_bits_6 (
    .pad (fe_bits[6]),
    .p2c (fe_bits_core[6])
  );

  sg13g2_IOPadIn u_pad_fe_bits_7 (
    .pad (fe_bits[7]),
    .p2c (fe_bits_core[7])
  );

  sg13g2_IOPadIn u_pad_fe_wob_0 (
    .pad (fe_wob[0]),
    .p2c (fe_wob_core[0])
  );

  sg13g2_IOPadIn u_pad_fe_wob_1 (
    .pad (fe_wob[1]),
    .p2c (fe_wob_core[1])
  );

  sg13g2_IOPadIn u_pad_fe_wob_2 (
    .pad (fe_wob[2]),
    .p2c (fe_wob_core[2])
  );

  sg13g2_IOPadIn u_pad_fe_wob_3 (
    .pad (fe_wob[3]),
    .p2c (fe_wob_core[3])
  );

  sg13g2_IOPadIn u_pad_fe_wob_4 (
    .pad (fe_wob[4]),
    .p2c (fe_wob_core[4])
  );

  sg13g2_IOPadIn u_pad_fe_wob_5 (
    .pad (fe_wob[5]),
    .p2c (fe_wob_core[5])
  );

  sg13g2_IOPadIn u_pad_fe_wob_6 (
    .pad (fe_wob[6]),
    .p2c (fe_wob_core[6])
  );

  sg13g2_IOPadIn u_pad_fe_wob_7 (
    .pad (fe_wob[7]),
    .p2c (fe_wob_core[7])
  );

  sg13g2_IOPadIn u_pad_hc_data_0 (
    .pad (hc_data[0]),
    .p2c (hc_data_core[0])
  );

  sg13g2_IOPadIn u_pad_hc_data_1 (
    .pad (hc_data[1]),
    .p2c (hc_data_core[1])
  );

  sg13g2_IOPadIn u_pad_hc_data_2 (
    .pad (hc_data[2]),
    .p2c (hc_data_core[2])
  );

  sg13g2_IOPadIn u_pad_hc_data_3 (
    .pad (hc_data[3]),
    .p2c (hc_data_core[3])
  );

  // Output pads
  sg13g2_IOPadOut16mA u_pad_ho_clk (
    .pad (ho_clk),
    .c2p (ho_clk_core)
  );

  sg13g2_IOPadOut16mA u_pad_ho_valid (
    .pad (ho_valid),
    .c2p (ho_valid_core)
  );

  sg13g2_IOPadOut16mA u_pad_ho_start (
    .pad (ho_start),
    .c2p (ho_start_core)
  );

  sg13g2_IOPadOut16mA u_pad_ho_data_0 (
    .pad (ho_data[0]),
    .c2p (ho_data_core[0])
  );

  sg13g2_IOPadOut16mA u_pad_ho_data_1 (
    .pad (ho_data[1]),
    .c2p (ho_data_core[1])
  );

  sg13g2_IOPadOut16mA u_pad_ho_data_2 (
    .pad (ho_data[2]),
    .c2p (ho_data_core[2])
  );

  sg13g2_IOPadOut16mA u_pad_ho_data_3 (
    .pad (ho_data[3]),
    .c2p (ho_data_core[3])
  );

  sg13g2_IOPadOut16mA u_pad_ho_data_4 (
    .pad (ho_data[4]),
    .c2p (ho_data_core[4])
  );

  sg13g2_IOPadOut16mA u_pad_ho_data_5 (
    .pad (ho_data[5]),
    .c2p (ho_data_core[5])
  );

  sg13g2_IOPadOut16mA u_pad_ho_data_6 (
    .pad (ho_data[6]),
    .c2p (ho_data_core[6])
  );

  sg13g2_IOPadOut16mA u_pad_ho_data_7 (
    .pad (ho_data[7]),
    .c2p (ho_data_core[7])
  );

  sg13g2_IOPadOut16mA u_pad_ho_data_8 (
    .pad (ho_data[8]),
    .c2p (ho_data_core[8])
  );

  sg13g2_IOPadOut16mA u_pad_ho_data_9 (
    .pad (ho_data[9]),
    .c2p (ho_data_core[9])
  );

  sg13g2_IOPadOut16mA u_pad_ho_data_10 (
    .pad (ho_data[10]),
    .c2p (ho_data_core[10])
  );

  sg13g2_IOPadOut16mA u_pad_ho_data_11 (
    .pad (ho_data[11]),
    .c2p (ho_data_core[11])
  );

  sg13g2_IOPadOut16mA u_pad_ho_data_12 (
    .pad (ho_data[12]),
    .c2p (ho_data_core[12])
  );

  sg13g2_IOPadOut16mA u_pad_ho_data_13 (
    .pad (ho_data[13]),
    .c2p (ho_data_core[13])
  );

  sg13g2_IOPadOut16mA u_pad_ho_data_14 (
    .pad (ho_data[14]),
    .c2p (ho_data_core[14])
  );

  sg13g2_IOPadOut16mA u_pad_ho_data_15 (
    .pad (ho_data[15]),
    .c2p (ho_data_core[15])
  );

  // Supply pads
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_3 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_4 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_5 ();

  (* keep *) sg13g2_IOPadVss u_pad_vss_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_3 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_4 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_5 ();

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_3 ();

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_3 ();

  // Scan outputs share the host data pads in test mode
  for (genvar i = 0; i < 16; i++) begin : g_scan_mux
    sg13g2_mux2_1 u_scan_mux (
      .A0 (ho_data_func[i]),
      .A1 (scan_out[i]),
      .S  (test_mode_core),
      .X  (ho_data_core[i])
    );
  end

  efmd_core u_core (
    .clk       (clk_core),
    .fe_clk    (fe_clk_core),
    .hc_clk    (hc_clk_core),
    .rst_n     (rst_n_core),
    .hc_rst_n  (hc_rst_n_core),
    .test_mode (test_mode_core),
    .scan_en   (scan_en_core),
    .fe_bits   (fe_bits_core),
    .fe_wob    (fe_wob_core),
    .fe_lpp    (fe_lpp_core),
    .hc_valid  (hc_valid_core),
    .hc_data   (hc_data_core),
    .ho_clk    (ho_clk_core),
    .ho_data   (ho_data_func),
    .ho_valid  (ho_valid_core),
    .ho_start  (ho_start_core),
    .scan_out  (scan_out)
  );

endmodule

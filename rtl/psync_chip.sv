module psync_chip (
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        adc_clk,
  input  wire  [7:0] adc_d,
  output wire        dac_sclk,
  output wire        dac_sdo,
  output wire        dac_csn,
  output wire  [3:0] sts,
  input  wire        ring_clk,
  input  wire        ring_di,
  input  wire        ring_fi,
  output wire        ring_do,
  output wire        ring_fo,
  input  wire        tst_mode,
  input  wire        tst_se,
  input  wire        tst_bist,
  input  wire  [3:0] tst_si,
  output wire  [3:0] tst_so
);

  // core side of the pads
  logic core_clk_core;
  logic rst_n_core;
  logic adc_clk_core;
  logic [7:0] adc_d_core;
  logic dac_sclk_core;
  logic dac_sdo_core;
  logic dac_csn_core;
  logic [3:0] sts_core;
  logic ring_clk_core;
  logic ring_di_core;
  logic ring_fi_core;
  logic ring_do_core;
  logic ring_fo_core;
  logic tst_mode_core;
  logic tst_se_core;
  logic tst_bist_core;
  logic [3:0] tst_si_core;
  logic [3:0] tst_so_core;

  // inputs, the scan inputs are read only once the chains are stitched
  sg13g2_IOPadIn u_pad_core_clk (
    .pad (core_clk),
    .p2c (core_clk_core)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_core)
  );

  sg13g2_IOPadIn u_pad_adc_clk (
    .pad (adc_clk),
    .p2c (adc_clk_core)
  );

  sg13g2_IOPadIn u_pad_adc_d_0 (
    .pad (adc_d[0]),
    .p2c (adc_d_core[0])
  );

  sg13g2_IOPadIn u_pad_adc_d_1 (
    .pad (adc_d[1]),
    .p2c (adc_d_core[1])
  );

  sg13g2_IOPadIn u_pad_adc_d_2 (
    .pad (adc_d[2]),
    .p2c (adc_d_core[2])
  );

  sg13g2_IOPadIn u_pad_adc_d_3 (
    .pad (adc_d[3]),
    .p2c (adc_d_core[3])
  );

  sg13g2_IOPadIn u_pad_adc_d_4 (
    .pad (adc_d[4]),
    .p2c (adc_d_core[4])
  );

  sg13g2_IOPadIn u_pad_adc_d_5 (
    .pad (adc_d[5]),
    .p2c (adc_d_core[5])
  );

  sg13g2_IOPadIn u_pad_adc_d_6 (
    .pad (adc_d[6]),
    .p2c (adc_d_core[6])
  );

  sg13g2_IOPadIn u_pad_adc_d_7 (
    .pad (adc_d[7]),
    .p2c (adc_d_core[7])
  );

  sg13g2_IOPadIn u_pad_ring_clk (
    .pad (ring_clk),
    .p2c (ring_clk_core)
  );

  sg13g2_IOPadIn u_pad_ring_di (
    .pad (ring_di),
    .p2c (ring_di_core)
  );

  sg13g2_IOPadIn u_pad_ring_fi (
    .pad (ring_fi),
    .p2c (ring_fi_core)
  );

  sg13g2_IOPadIn u_pad_tst_mode (
    .pad (tst_mode),
    .p2c (tst_mode_core)
  );

  sg13g2_IOPadIn u_pad_tst_se (
    .pad (tst_se),
    .p2c (tst_se_core)
  );

  sg13g2_IOPadIn u_pad_tst_bist (
    .pad (tst_bist),
    .p2c (tst_bist_core)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_tst_si_0 (
    .pad (tst_si[0]),
    .p2c (tst_si_core[0])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_tst_si_1 (
    .pad (tst_si[1]),
    .p2c (tst_si_core[1])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_tst_si_2 (
    .pad (tst_si[2]),
    .p2c (tst_si_core[2])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_tst_si_3 (
    .pad (tst_si[3]),
    .p2c (tst_si_core[3])
  );

  // outputs, the ring pads drive harder for the 12 ns clock-to-out
  sg13g2_IOPadOut16mA u_pad_dac_sclk (
    .pad (dac_sclk),
    .c2p (dac_sclk_core)
  );

  sg13g2_IOPadOut16mA u_pad_dac_sdo (
    .pad (dac_sdo),
    .c2p (dac_sdo_core)
  );

  sg13g2_IOPadOut16mA u_pad_dac_csn (
    .pad (dac_csn),
    .c2p (dac_csn_core)
  );

  sg13g2_IOPadOut16mA u_pad_sts_0 (
    .pad (sts[0]),
    .c2p (sts_core[0])
  );

  sg13g2_IOPadOut16mA u_pad_sts_1 (
    .pad (sts[1]),
    .c2p (sts_core[1])
  );

  sg13g2_IOPadOut16mA u_pad_sts_2 (
    .pad (sts[2]),
    .c2p (sts_core[2])
  );

  sg13g2_IOPadOut16mA u_pad_sts_3 (
    .pad (sts[3]),
    .c2p (sts_core[3])
  );

  sg13g2_IOPadOut30mA u_pad_ring_do (
    .pad (ring_do),
    .c2p (ring_do_core)
  );

  sg13g2_IOPadOut30mA u_pad_ring_fo (
    .pad (ring_fo),
    .c2p (ring_fo_core)
  );

  sg13g2_IOPadOut16mA u_pad_tst_so_0 (
    .pad (tst_so[0]),
    .c2p (tst_so_core[0])
  );

  sg13g2_IOPadOut16mA u_pad_tst_so_1 (
    .pad (tst_so[1]),
    .c2p (tst_so_core[1])
  );

  sg13g2_IOPadOut16mA u_pad_tst_so_2 (
    .pad (tst_so[2]),
    .c2p (tst_so_core[2])
  );

  sg13g2_IOPadOut16mA u_pad_tst_so_3 (
    .pad (tst_so[3]),
    .c2p (tst_so_core[3])
  );

  // supplies, kept although no net reaches them
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_w0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_w0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_n0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_n1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_n0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_n1 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_n0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_e0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_e0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_e0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_s0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_s0 ();

  psync_core u_core (
    .core_clk (core_clk_core),
    .rst_n    (rst_n_core),
    .adc_clk  (adc_clk_core),
    .adc_d    (adc_d_core),
    .dac_sclk (dac_sclk_core),
    .dac_sdo  (dac_sdo_core),
    .dac_csn  (dac_csn_core),
    .sts      (sts_core),
    .ring_clk (ring_clk_core),
    .ring_di  (ring_di_core),
    .ring_fi  (ring_fi_core),
    .ring_do  (ring_do_core),
    .ring_fo  (ring_fo_core),
    .tst_mode (tst_mode_core),
    .tst_se   (tst_se_core),
    .tst_bist (tst_bist_core),
    .tst_si   (tst_si_core),
    .tst_so   (tst_so_core)
  );

endmodule

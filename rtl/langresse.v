// Langresse-STC chip top
module langresse (
  input  [15:0] pix_in_data,
  input         pix_in_clk,
  input         pix_in_valid,
  output [15:0] pix_out_data,
  output        pix_out_clk,
  output        pix_out_valid,
  input         spi_sclk,
  input         spi_cs_n,
  input         spi_mosi,
  output        spi_miso,
  output        irq,
  input         clk,
  input         rst_n,
  input         test_mode,
  input         scan_en
);

wire [15:0] core_pix_in_data;
wire        core_pix_in_clk;
wire        core_pix_in_valid;
wire [15:0] core_pix_out_data;
wire        core_pix_out_clk;
wire        core_pix_out_valid;
wire        core_spi_sclk;
wire        core_spi_cs_n;
wire        core_spi_mosi;
wire        core_spi_miso;
wire        core_irq;
wire        core_clk;
wire        core_rst_n;
wire        core_test_mode;
wire        core_scan_en;

// place the west pads, south to north
sg13g2_IOPadIn u_pad_pix_in_data_0 (
  .pad(pix_in_data[0]),
  .p2c(core_pix_in_data[0])
);

sg13g2_IOPadIn u_pad_pix_in_data_1 (
  .pad(pix_in_data[1]),
  .p2c(core_pix_in_data[1])
);

sg13g2_IOPadIn u_pad_pix_in_data_2 (
  .pad(pix_in_data[2]),
  .p2c(core_pix_in_data[2])
);

sg13g2_IOPadIn u_pad_pix_in_data_3 (
  .pad(pix_in_data[3]),
  .p2c(core_pix_in_data[3])
);

sg13g2_IOPadIn u_pad_pix_in_data_4 (
  .pad(pix_in_data[4]),
  .p2c(core_pix_in_data[4])
);

sg13g2_IOPadIn u_pad_pix_in_data_5 (
  .pad(pix_in_data[5]),
  .p2c(core_pix_in_data[5])
);

sg13g2_IOPadIn u_pad_pix_in_data_6 (
  .pad(pix_in_data[6]),
  .p2c(core_pix_in_data[6])
);

sg13g2_IOPadIn u_pad_pix_in_data_7 (
  .pad(pix_in_data[7]),
  .p2c(core_pix_in_data[7])
);

(* keep *)
sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();

(* keep *)
sg13g2_IOPadIOVss u_pad_iovss_w0 ();

(* keep *)
sg13g2_IOPadVss u_pad_vss_w ();

sg13g2_IOPadIn u_pad_pix_in_clk (
  .pad(pix_in_clk),
  .p2c(core_pix_in_clk)
);

(* keep *)
sg13g2_IOPadVdd u_pad_vdd_w ();

sg13g2_IOPadIn u_pad_pix_in_valid (
  .pad(pix_in_valid),
  .p2c(core_pix_in_valid)
);

(* keep *)
sg13g2_IOPadIOVdd u_pad_iovdd_w1 ();

sg13g2_IOPadIn u_pad_pix_in_data_8 (
  .pad(pix_in_data[8]),
  .p2c(core_pix_in_data[8])
);

sg13g2_IOPadIn u_pad_pix_in_data_9 (
  .pad(pix_in_data[9]),
  .p2c(core_pix_in_data[9])
);

sg13g2_IOPadIn u_pad_pix_in_data_10 (
  .pad(pix_in_data[10]),
  .p2c(core_pix_in_data[10])
);

sg13g2_IOPadIn u_pad_pix_in_data_11 (
  .pad(pix_in_data[11]),
  .p2c(core_pix_in_data[11])
);

sg13g2_IOPadIn u_pad_pix_in_data_12 (
  .pad(pix_in_data[12]),
  .p2c(core_pix_in_data[12])
);

sg13g2_IOPadIn u_pad_pix_in_data_13 (
  .pad(pix_in_data[13]),
  .p2c(core_pix_in_data[13])
);

sg13g2_IOPadIn u_pad_pix_in_data_14 (
  .pad(pix_in_data[14]),
  .p2c(core_pix_in_data[14])
);

sg13g2_IOPadIn u_pad_pix_in_data_15 (
  .pad(pix_in_data[15]),
  .p2c(core_pix_in_data[15])
);

// place the east pads, south to north
sg13g2_IOPadOut16mA u_pad_pix_out_data_0 (
  .pad(pix_out_data[0]),
  .c2p(core_pix_out_data[0])
);

sg13g2_IOPadOut16mA u_pad_pix_out_data_1 (
  .pad(pix_out_data[1]),
  .c2p(core_pix_out_data[1])
);

sg13g2_IOPadOut16mA u_pad_pix_out_data_2 (
  .pad(pix_out_data[2]),
  .c2p(core_pix_out_data[2])
);

sg13g2_IOPadOut16mA u_pad_pix_out_data_3 (
  .pad(pix_out_data[3]),
  .c2p(core_pix_out_data[3])
);

sg13g2_IOPadOut16mA u_pad_pix_out_data_4 (
  .pad(pix_out_data[4]),
  .c2p(core_pix_out_data[4])
);

sg13g2_IOPadOut16mA u_pad_pix_out_data_5 (
  .pad(pix_out_data[5]),
  .c2p(core_pix_out_data[5])
);

sg13g2_IOPadOut16mA u_pad_pix_out_data_6 (
  .pad(pix_out_data[6]),
  .c2p(core_pix_out_data[6])
);

sg13g2_IOPadOut16mA u_pad_pix_out_data_7 (
  .pad(pix_out_data[7]),
  .c2p(core_pix_out_data[7])
);

(* keep *)
sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();

(* keep *)
sg13g2_IOPadIOVss u_pad_iovss_e0 ();

(* keep *)
sg13g2_IOPadVss u_pad_vss_e ();

sg13g2_IOPadOut16mA u_pad_pix_out_clk (
  .pad(pix_out_clk),
  .c2p(core_pix_out_clk)
);

(* keep *)
sg13g2_IOPadVdd u_pad_vdd_e ();

sg13g2_IOPadOut16mA u_pad_pix_out_valid (
  .pad(pix_out_valid),
  .c2p(core_pix_out_valid)
);

(* keep *)
sg13g2_IOPadIOVdd u_pad_iovdd_e1 ();

sg13g2_IOPadOut16mA u_pad_pix_out_data_8 (
  .pad(pix_out_data[8]),
  .c2p(core_pix_out_data[8])
);

sg13g2_IOPadOut16mA u_pad_pix_out_data_9 (
  .pad(pix_out_data[9]),
  .c2p(core_pix_out_data[9])
);

sg13g2_IOPadOut16mA u_pad_pix_out_data_10 (
  .pad(pix_out_data[10]),
  .c2p(core_pix_out_data[10])
);

sg13g2_IOPadOut16mA u_pad_pix_out_data_11 (
  .pad(pix_out_data[11]),
  .c2p(core_pix_out_data[11])
);

sg13g2_IOPadOut16mA u_pad_pix_out_data_12 (
  .pad(pix_out_data[12]),
  .c2p(core_pix_out_data[12])
);

sg13g2_IOPadOut16mA u_pad_pix_out_data_13 (
  .pad(pix_out_data[13]),
  .c2p(core_pix_out_data[13])
);

sg13g2_IOPadOut16mA u_pad_pix_out_data_14 (
  .pad(pix_out_data[14]),
  .c2p(core_pix_out_data[14])
);

sg13g2_IOPadOut16mA u_pad_pix_out_data_15 (
  .pad(pix_out_data[15]),
  .c2p(core_pix_out_data[15])
);

// place the north pads, west to east
sg13g2_IOPadIn u_pad_spi_sclk (
  .pad(spi_sclk),
  .p2c(core_spi_sclk)
);

sg13g2_IOPadIn u_pad_spi_cs_n (
  .pad(spi_cs_n),
  .p2c(core_spi_cs_n)
);

(* keep *)
sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();

(* keep *)
sg13g2_IOPadVdd u_pad_vdd_n ();

(* keep *)
sg13g2_IOPadVss u_pad_vss_n ();

(* keep *)
sg13g2_IOPadIOVss u_pad_iovss_n0 ();

sg13g2_IOPadIn u_pad_spi_mosi (
  .pad(spi_mosi),
  .p2c(core_spi_mosi)
);

sg13g2_IOPadOut16mA u_pad_spi_miso (
  .pad(spi_miso),
  .c2p(core_spi_miso)
);

sg13g2_IOPadOut16mA u_pad_irq (
  .pad(irq),
  .c2p(core_irq)
);

// place the south pads, west to east
sg13g2_IOPadIn u_pad_clk (
  .pad(clk),
  .p2c(core_clk)
);

(* keep *)
sg13g2_IOPadVdd u_pad_vdd_s0 ();

(* keep *)
sg13g2_IOPadVss u_pad_vss_s0 ();

sg13g2_IOPadIn u_pad_rst_n (
  .pad(rst_n),
  .p2c(core_rst_n)
);

(* keep *)
sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();

sg13g2_IOPadIn u_pad_test_mode (
  .pad(test_mode),
  .p2c(core_test_mode)
);

(* keep *)
sg13g2_IOPadVdd u_pad_vdd_s1 ();

(* keep *)
sg13g2_IOPadVss u_pad_vss_s1 ();

sg13g2_IOPadIn u_pad_scan_en (
  .pad(scan_en),
  .p2c(core_scan_en)
);

// Scan chain i enters at pix_in_data[i], so the core sees those pad nets twice.
langresse_core u_core (
  .clk(core_clk),
  .rst_n(core_rst_n),
  .test_mode(core_test_mode),
  .scan_en(core_scan_en),
  .pix_in_clk(core_pix_in_clk),
  .pix_in_valid(core_pix_in_valid),
  .pix_in_data(core_pix_in_data),
  .pix_out_clk(core_pix_out_clk),
  .pix_out_valid(core_pix_out_valid),
  .pix_out_data(core_pix_out_data),
  .spi_sclk(core_spi_sclk),
  .spi_cs_n(core_spi_cs_n),
  .spi_mosi(core_spi_mosi),
  .spi_miso(core_spi_miso),
  .irq(core_irq),
  .scan_in(core_pix_in_data[7:0]),
  .scan_out()
);

endmodule

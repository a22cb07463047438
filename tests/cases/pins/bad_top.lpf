# planted faults, each must be reported under its rule
# expect: unpinned lvds-pair duplicate iotype bank reserved clock-pin vccio frequency
# bank supplies
# nextpnr skips BANK lines. check_pins.py reads them to check every IO_TYPE against its bank.
BANK 0 VCCIO 3.3 V;
BANK 1 VCCIO 3.3 V;
BANK 2 VCCIO 3.3 V;
BANK 3 VCCIO 2.5 V;
BANK 4 VCCIO 3.3 V;
BANK 6 VCCIO 2.5 V;
BANK 7 VCCIO 2.5 V;
BANK 8 VCCIO 3.3 V;

# configuration
# AB2, AE2 and AD2 stay with the SPI flash (CSN, MOSI, MISO) and carry no user signal.
SYSCONFIG CONFIG_IOVOLTAGE=3.3 MASTER_SPI_PORT=ENABLE SLAVE_SPI_PORT=DISABLE;

# board oscillator and reset
LOCATE COMP "osc_25m" SITE "W2";
IOBUF PORT "osc_25m" IO_TYPE=LVCMOS25 PULLMODE=NONE;
FREQUENCY PORT "osc_25m" 25 MHz;
LOCATE COMP "reset_n" SITE "C4";
IOBUF PORT "reset_n" IO_TYPE=LVCMOS25 PULLMODE=UP;

# core clock
FREQUENCY NET "clk_core" 54 MHz;

# receive link
LOCATE COMP "rx_clk" SITE "P2";
IOBUF PORT "rx_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "rx_clk" 240 MHz;
FREQUENCY NET "rx_sclk" 120 MHz;
LOCATE COMP "rx_data[0]" SITE "H3";
IOBUF PORT "rx_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[1]" SITE "K2";
IOBUF PORT "rx_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[2]" SITE "K3";
IOBUF PORT "rx_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[3]" SITE "L2";
IOBUF PORT "rx_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[4]" SITE "K1";
IOBUF PORT "rx_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[6]" SITE "N3";
IOBUF PORT "rx_data[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[7]" SITE "P4";
IOBUF PORT "rx_data[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[8]" SITE "P6";
IOBUF PORT "rx_data[8]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[9]" SITE "R4";
IOBUF PORT "rx_data[9]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[10]" SITE "R6";
IOBUF PORT "rx_data[10]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[11]" SITE "V4";
IOBUF PORT "rx_data[11]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[12]" SITE "U6";
IOBUF PORT "rx_data[12]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[13]" SITE "W4";
IOBUF PORT "rx_data[13]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[14]" SITE "W5";
IOBUF PORT "rx_data[14]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data[15]" SITE "T3";
IOBUF PORT "rx_data[15]" IO_TYPE=LVDS DIFFRESISTOR=100;

# transmit link
FREQUENCY NET "clk_tx_pll" 240 MHz;
FREQUENCY NET "tx_sclk" 120 MHz;
LOCATE COMP "tx_clk" SITE "H24";
IOBUF PORT "tx_clk" IO_TYPE=LVDS;
LOCATE COMP "tx_data[0]" SITE "C25";
IOBUF PORT "tx_data[0]" IO_TYPE=LVDS;
LOCATE COMP "tx_data[1]" SITE "D23";
IOBUF PORT "tx_data[1]" IO_TYPE=LVDS;
LOCATE COMP "tx_data[2]" SITE "D25";
IOBUF PORT "tx_data[2]" IO_TYPE=LVDS;
LOCATE COMP "tx_data[3]" SITE "E23";
IOBUF PORT "tx_data[3]" IO_TYPE=LVDS;
LOCATE COMP "tx_data[4]" SITE "F22";
IOBUF PORT "tx_data[4]" IO_TYPE=LVDS;
LOCATE COMP "tx_data[5]" SITE "J21";
IOBUF PORT "tx_data[5]" IO_TYPE=LVDS;
LOCATE COMP "tx_data[6]" SITE "K22";
IOBUF PORT "tx_data[6]" IO_TYPE=LVDS;
LOCATE COMP "tx_data[7]" SITE "K23";
IOBUF PORT "tx_data[7]" IO_TYPE=LVDS;
LOCATE COMP "tx_data[8]" SITE "K25";
IOBUF PORT "tx_data[8]" IO_TYPE=LVDS;
LOCATE COMP "tx_data[9]" SITE "L25";
IOBUF PORT "tx_data[9]" IO_TYPE=LVDS;
LOCATE COMP "tx_data[10]" SITE "N26";
IOBUF PORT "tx_data[10]" IO_TYPE=LVDS;
LOCATE COMP "tx_data[11]" SITE "P23";
IOBUF PORT "tx_data[11]" IO_TYPE=LVDS;
LOCATE COMP "tx_data[12]" SITE "R23";
IOBUF PORT "tx_data[12]" IO_TYPE=LVDS;
LOCATE COMP "tx_data[13]" SITE "V23";
IOBUF PORT "tx_data[13]" IO_TYPE=LVDS;
LOCATE COMP "tx_data[14]" SITE "W23";
IOBUF PORT "tx_data[14]" IO_TYPE=LVDS;
LOCATE COMP "tx_data[15]" SITE "T24";
IOBUF PORT "tx_data[15]" IO_TYPE=LVDS;

# sdram
FREQUENCY NET "clk_sdram" 125 MHz;
FREQUENCY NET "clk_sdram_shift" 125 MHz;
LOCATE COMP "sdram_clk" SITE "D13";
IOBUF PORT "sdram_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[0]" SITE "D16";
IOBUF PORT "sdram_a[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[1]" SITE "D16";
IOBUF PORT "sdram_a[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[2]" SITE "E16";
IOBUF PORT "sdram_a[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[3]" SITE "B16";
IOBUF PORT "sdram_a[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[4]" SITE "C16";
IOBUF PORT "sdram_a[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[5]" SITE "A16";
IOBUF PORT "sdram_a[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[6]" SITE "A17";
IOBUF PORT "sdram_a[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[7]" SITE "B17";
IOBUF PORT "sdram_a[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[8]" SITE "C17";
IOBUF PORT "sdram_a[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[9]" SITE "D17";
IOBUF PORT "sdram_a[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[10]" SITE "E17";
IOBUF PORT "sdram_a[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[11]" SITE "C18";
IOBUF PORT "sdram_a[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[12]" SITE "D18";
IOBUF PORT "sdram_a[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_ba[0]" SITE "B14";
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_ba[1]" SITE "A14";
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_ras_n" SITE "C13";
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_cas_n" SITE "C14";
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_we_n" SITE "B13";
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm" SITE "D14";
IOBUF PORT "sdram_dqm" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[0]" SITE "D9";
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[1]" SITE "C9";
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[2]" SITE "E10";
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[3]" SITE "D10";
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[4]" SITE "C10";
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[5]" SITE "B10";
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[6]" SITE "A10";
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[7]" SITE "A11";
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[8]" SITE "C11";
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[9]" SITE "B11";
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[10]" SITE "E11";
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[11]" SITE "D11";
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[12]" SITE "A12";
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[13]" SITE "A13";
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[14]" SITE "E13";
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[15]" SITE "E14";
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[16]" SITE "E19";
IOBUF PORT "sdram_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[17]" SITE "D19";
IOBUF PORT "sdram_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[18]" SITE "C19";
IOBUF PORT "sdram_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[19]" SITE "B19";
IOBUF PORT "sdram_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[20]" SITE "A18";
IOBUF PORT "sdram_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[21]" SITE "A19";
IOBUF PORT "sdram_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[22]" SITE "A21";
IOBUF PORT "sdram_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[23]" SITE "A22";
IOBUF PORT "sdram_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[24]" SITE "B21";
IOBUF PORT "sdram_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[25]" SITE "C21";
IOBUF PORT "sdram_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[26]" SITE "D21";
IOBUF PORT "sdram_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[27]" SITE "E21";
IOBUF PORT "sdram_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[28]" SITE "C22";
IOBUF PORT "sdram_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[29]" SITE "D22";
IOBUF PORT "sdram_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[30]" SITE "A23";
IOBUF PORT "sdram_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[31]" SITE "B23";
IOBUF PORT "sdram_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;

# usb fifo
# usb_clk sits on the ULC PLL input so that the deskew PLL sees the pin clock directly.
LOCATE COMP "usb_clk" SITE "A2";
IOBUF PORT "usb_clk" IO_TYPE=LVCMOS33 PULLMODE=NONE;
FREQUENCY NET "clk_usb" 100 MHz;
LOCATE COMP "usb_data[0]" SITE "J6";
IOBUF PORT "usb_data[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
LOCATE COMP "usb_data[1]" SITE "AB2";
IOBUF PORT "usb_data[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
LOCATE COMP "usb_data[2]" SITE "AC1";
IOBUF PORT "usb_data[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
LOCATE COMP "usb_data[3]" SITE "AD1";
IOBUF PORT "usb_data[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
LOCATE COMP "usb_data[4]" SITE "AE1";
IOBUF PORT "usb_data[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
LOCATE COMP "usb_data[5]" SITE "AF2";
IOBUF PORT "usb_data[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
LOCATE COMP "usb_data[6]" SITE "AC2";
IOBUF PORT "usb_data[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
LOCATE COMP "usb_data[7]" SITE "AA2";
IOBUF PORT "usb_data[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
LOCATE COMP "usb_data[8]" SITE "AB3";
IOBUF PORT "usb_data[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
LOCATE COMP "usb_data[9]" SITE "AD3";
IOBUF PORT "usb_data[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
LOCATE COMP "usb_data[10]" SITE "AA22";
IOBUF PORT "usb_data[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
LOCATE COMP "usb_data[11]" SITE "AA23";
IOBUF PORT "usb_data[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
LOCATE COMP "usb_data[12]" SITE "AB24";
IOBUF PORT "usb_data[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
LOCATE COMP "usb_data[13]" SITE "AA24";
IOBUF PORT "usb_data[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
LOCATE COMP "usb_data[14]" SITE "AB25";
IOBUF PORT "usb_data[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
LOCATE COMP "usb_data[15]" SITE "AA25";
IOBUF PORT "usb_data[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
LOCATE COMP "usb_data[16]" SITE "AE25";
IOBUF PORT "usb_data[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
LOCATE COMP "usb_data[17]" SITE "AD25";
IOBUF PORT "usb_data[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
LOCATE COMP "usb_data[18]" SITE "AF25";
IOBUF PORT "usb_data[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
LOCATE COMP "usb_data[19]" SITE "AE26";
IOBUF PORT "usb_data[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
LOCATE COMP "usb_data[20]" SITE "AD26";
IOBUF PORT "usb_data[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
LOCATE COMP "usb_data[21]" SITE "AC26";
IOBUF PORT "usb_data[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
LOCATE COMP "usb_data[22]" SITE "AB26";
IOBUF PORT "usb_data[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
LOCATE COMP "usb_data[23]" SITE "AA26";
IOBUF PORT "usb_data[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
LOCATE COMP "usb_data[24]" SITE "A5";
IOBUF PORT "usb_data[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
LOCATE COMP "usb_data[25]" SITE "A6";
IOBUF PORT "usb_data[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
LOCATE COMP "usb_data[26]" SITE "A8";
IOBUF PORT "usb_data[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
LOCATE COMP "usb_data[27]" SITE "A9";
IOBUF PORT "usb_data[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
LOCATE COMP "usb_data[28]" SITE "B8";
IOBUF PORT "usb_data[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
LOCATE COMP "usb_data[29]" SITE "C8";
IOBUF PORT "usb_data[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
LOCATE COMP "usb_data[30]" SITE "E8";
IOBUF PORT "usb_data[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
LOCATE COMP "usb_data[31]" SITE "D8";
IOBUF PORT "usb_data[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
LOCATE COMP "usb_be[0]" SITE "E6";
IOBUF PORT "usb_be[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
LOCATE COMP "usb_be[1]" SITE "D6";
IOBUF PORT "usb_be[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
LOCATE COMP "usb_be[2]" SITE "C6";
IOBUF PORT "usb_be[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
LOCATE COMP "usb_be[3]" SITE "B6";
IOBUF PORT "usb_be[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
LOCATE COMP "usb_txe_n" SITE "A3";
IOBUF PORT "usb_txe_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "usb_rxf_n" SITE "B4";
IOBUF PORT "usb_rxf_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "usb_wr_n" SITE "A4";
IOBUF PORT "usb_wr_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
LOCATE COMP "usb_rd_n" SITE "D5";
IOBUF PORT "usb_rd_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
LOCATE COMP "usb_oe_n" SITE "C5";
IOBUF PORT "usb_oe_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;

# status
LOCATE COMP "led[0]" SITE "D4";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33 DRIVE=8;
LOCATE COMP "led[1]" SITE "D3";
IOBUF PORT "led[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "led[2]" SITE "B1";
IOBUF PORT "led[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "led[3]" SITE "B3";
IOBUF PORT "led[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "test[0]" SITE "D2";
IOBUF PORT "test[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "test[1]" SITE "E1";
IOBUF PORT "test[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "test[2]" SITE "E3";
IOBUF PORT "test[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "test[3]" SITE "D1";
IOBUF PORT "test[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "test[4]" SITE "F2";
IOBUF PORT "test[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "test[5]" SITE "F1";
IOBUF PORT "test[5]" IO_TYPE=LVCMOS25;
LOCATE COMP "test[6]" SITE "E4";
IOBUF PORT "test[6]" IO_TYPE=LVCMOS25;
LOCATE COMP "test[7]" SITE "F3";
IOBUF PORT "test[7]" IO_TYPE=LVCMOS25;

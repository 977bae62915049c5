# tm_top on the LFE5U-85F, CABGA756
# Pins are checked against the device database by flow/check_pins.py.

# Bank supplies
BANK 1 VCCIO 3.3 V;
BANK 2 VCCIO 2.5 V;
BANK 3 VCCIO 2.5 V;
BANK 4 VCCIO 2.5 V;
BANK 6 VCCIO 2.5 V;

# Oscillator, 25 MHz, on the dedicated input of the upper-right PLL
LOCATE COMP "clk_25m" SITE "B29";
IOBUF PORT "clk_25m" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_25m" 25 MHz;

# Derived clocks
# nextpnr also derives these from the PLL and divider settings. They are
# given here as well so that a wrong divider shows up as a mismatch in the log.
FREQUENCY NET "clk_tx_edge" 300 MHz;
FREQUENCY NET "clk_ctrl" 50 MHz;
FREQUENCY NET "clk_core" 90 MHz;
FREQUENCY NET "clk_sram" 125 MHz;
FREQUENCY NET "clk_sram_capture" 125 MHz;

# Inbound link, bank 6, forwarded clock on PCLKT6_1
LOCATE COMP "rx_clk" SITE "P5";
IOBUF PORT "rx_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "rx_clk" 300 MHz;

LOCATE COMP "rx_frame" SITE "R7";
LOCATE COMP "rx_data[0]" SITE "R6";
LOCATE COMP "rx_data[1]" SITE "U6";
LOCATE COMP "rx_data[2]" SITE "R4";
LOCATE COMP "rx_data[3]" SITE "T4";
LOCATE COMP "rx_data[4]" SITE "U4";
LOCATE COMP "rx_data[5]" SITE "V6";
LOCATE COMP "rx_data[6]" SITE "P2";
LOCATE COMP "rx_data[7]" SITE "R3";
LOCATE COMP "rx_data[8]" SITE "N1";
LOCATE COMP "rx_data[9]" SITE "U2";
LOCATE COMP "rx_data[10]" SITE "R1";
LOCATE COMP "rx_data[11]" SITE "W3";
LOCATE COMP "rx_data[12]" SITE "T1";
LOCATE COMP "rx_data[13]" SITE "V1";
LOCATE COMP "rx_data[14]" SITE "Y7";
LOCATE COMP "rx_data[15]" SITE "Y5";
LOCATE COMP "rx_data[16]" SITE "Y4";
LOCATE COMP "rx_data[17]" SITE "AB7";
LOCATE COMP "rx_data[18]" SITE "AB5";
LOCATE COMP "rx_data[19]" SITE "AC7";
IOBUF PORT "rx_frame" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[8]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[9]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[10]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[11]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[12]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[13]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[14]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[15]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[16]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[17]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[18]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_data[19]" IO_TYPE=LVDS DIFFRESISTOR=100;

# Outbound link, bank 2, true LVDS on A/B pairs
LOCATE COMP "tx_clk" SITE "D29";
LOCATE COMP "tx_frame" SITE "B32";
LOCATE COMP "tx_data[0]" SITE "F30";
LOCATE COMP "tx_data[1]" SITE "F31";
LOCATE COMP "tx_data[2]" SITE "H31";
LOCATE COMP "tx_data[3]" SITE "K31";
LOCATE COMP "tx_data[4]" SITE "L31";
LOCATE COMP "tx_data[5]" SITE "H27";
IOBUF PORT "tx_clk" IO_TYPE=LVDS;
IOBUF PORT "tx_frame" IO_TYPE=LVDS;
IOBUF PORT "tx_data[0]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[1]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[2]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[3]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[4]" IO_TYPE=LVDS;
IOBUF PORT "tx_data[5]" IO_TYPE=LVDS;

# SRAM data, bank 4 (bits 0 to 23) and bank 3 (bits 24 to 35)
LOCATE COMP "sram_data[0]" SITE "AM28";
LOCATE COMP "sram_data[1]" SITE "AM29";
LOCATE COMP "sram_data[2]" SITE "AL28";
LOCATE COMP "sram_data[3]" SITE "AK28";
LOCATE COMP "sram_data[4]" SITE "AK32";
LOCATE COMP "sram_data[5]" SITE "AJ32";
LOCATE COMP "sram_data[6]" SITE "AM30";
LOCATE COMP "sram_data[7]" SITE "AL30";
LOCATE COMP "sram_data[8]" SITE "AK31";
LOCATE COMP "sram_data[9]" SITE "AJ31";
LOCATE COMP "sram_data[10]" SITE "AM31";
LOCATE COMP "sram_data[11]" SITE "AL32";
LOCATE COMP "sram_data[12]" SITE "AG28";
LOCATE COMP "sram_data[13]" SITE "AG29";
LOCATE COMP "sram_data[14]" SITE "AJ28";
LOCATE COMP "sram_data[15]" SITE "AH28";
LOCATE COMP "sram_data[16]" SITE "AH30";
LOCATE COMP "sram_data[17]" SITE "AG30";
LOCATE COMP "sram_data[18]" SITE "AK29";
LOCATE COMP "sram_data[19]" SITE "AK30";
LOCATE COMP "sram_data[20]" SITE "AH32";
LOCATE COMP "sram_data[21]" SITE "AG32";
LOCATE COMP "sram_data[22]" SITE "AJ29";
LOCATE COMP "sram_data[23]" SITE "AJ30";
LOCATE COMP "sram_data[24]" SITE "AB32";
LOCATE COMP "sram_data[25]" SITE "AC32";
LOCATE COMP "sram_data[26]" SITE "AD32";
LOCATE COMP "sram_data[27]" SITE "AE32";
LOCATE COMP "sram_data[28]" SITE "AC30";
LOCATE COMP "sram_data[29]" SITE "AB31";
LOCATE COMP "sram_data[30]" SITE "AC31";
LOCATE COMP "sram_data[31]" SITE "AE31";
LOCATE COMP "sram_data[32]" SITE "W31";
LOCATE COMP "sram_data[33]" SITE "Y32";
LOCATE COMP "sram_data[34]" SITE "AD30";
LOCATE COMP "sram_data[35]" SITE "AE30";
IOBUF PORT "sram_data[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_data[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_data[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_data[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_data[4]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_data[5]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_data[6]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_data[7]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_data[8]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_data[9]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_data[10]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_data[11]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_data[12]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_data[13]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_data[14]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_data[15]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_data[16]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_data[17]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_data[18]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_data[19]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_data[20]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_data[21]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_data[22]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_data[23]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_data[24]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_data[25]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_data[26]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_data[27]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_data[28]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_data[29]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_data[30]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_data[31]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_data[32]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_data[33]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_data[34]" IO_TYPE=LVCMOS25;
IOBUF PORT "sram_data[35]" IO_TYPE=LVCMOS25;

# SRAM clock, controls and address, lower bank 3
LOCATE COMP "sram_clk" SITE "AB30";
LOCATE COMP "sram_ce_n" SITE "AB29";
LOCATE COMP "sram_we_n" SITE "AC28";
LOCATE COMP "sram_oe_n" SITE "AD29";
LOCATE COMP "sram_adv_ld_n" SITE "AD27";
LOCATE COMP "sram_zz" SITE "AE27";
LOCATE COMP "sram_bw_n[0]" SITE "AE28";
LOCATE COMP "sram_bw_n[1]" SITE "AE29";
LOCATE COMP "sram_bw_n[2]" SITE "AB28";
LOCATE COMP "sram_bw_n[3]" SITE "AB27";
LOCATE COMP "sram_address[0]" SITE "AC26";
LOCATE COMP "sram_address[1]" SITE "AD26";
LOCATE COMP "sram_address[2]" SITE "Y29";
LOCATE COMP "sram_address[3]" SITE "W29";
LOCATE COMP "sram_address[4]" SITE "AB26";
LOCATE COMP "sram_address[5]" SITE "AC27";
LOCATE COMP "sram_address[6]" SITE "Y26";
LOCATE COMP "sram_address[7]" SITE "Y27";
LOCATE COMP "sram_address[8]" SITE "Y28";
LOCATE COMP "sram_address[9]" SITE "W28";
LOCATE COMP "sram_address[10]" SITE "T32";
LOCATE COMP "sram_address[11]" SITE "U32";
LOCATE COMP "sram_address[12]" SITE "V32";
LOCATE COMP "sram_address[13]" SITE "W32";
LOCATE COMP "sram_address[14]" SITE "R32";
LOCATE COMP "sram_address[15]" SITE "T31";
LOCATE COMP "sram_address[16]" SITE "W30";
LOCATE COMP "sram_address[17]" SITE "Y30";
LOCATE COMP "sram_address[18]" SITE "N32";
IOBUF PORT "sram_clk" IO_TYPE=LVCMOS25 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_ce_n" IO_TYPE=LVCMOS25 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_we_n" IO_TYPE=LVCMOS25 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_oe_n" IO_TYPE=LVCMOS25 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_adv_ld_n" IO_TYPE=LVCMOS25 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_zz" IO_TYPE=LVCMOS25 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_bw_n[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_bw_n[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_bw_n[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_bw_n[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_address[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_address[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_address[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_address[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_address[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_address[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_address[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_address[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_address[8]" IO_TYPE=LVCMOS25 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_address[9]" IO_TYPE=LVCMOS25 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_address[10]" IO_TYPE=LVCMOS25 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_address[11]" IO_TYPE=LVCMOS25 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_address[12]" IO_TYPE=LVCMOS25 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_address[13]" IO_TYPE=LVCMOS25 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_address[14]" IO_TYPE=LVCMOS25 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_address[15]" IO_TYPE=LVCMOS25 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_address[16]" IO_TYPE=LVCMOS25 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_address[17]" IO_TYPE=LVCMOS25 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_address[18]" IO_TYPE=LVCMOS25 SLEWRATE=FAST DRIVE=8;

# Board controller and reset, bank 1
# SCK is sampled by the 50 MHz ctrl clock, so it needs no clock pin.
LOCATE COMP "reset_n" SITE "A30";
LOCATE COMP "spi_sck" SITE "A31";
LOCATE COMP "spi_cs_n" SITE "A28";
LOCATE COMP "spi_mosi" SITE "A29";
LOCATE COMP "spi_miso" SITE "C26";
LOCATE COMP "irq_n" SITE "D26";
IOBUF PORT "reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "spi_sck" IO_TYPE=LVCMOS33;
IOBUF PORT "spi_cs_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "spi_mosi" IO_TYPE=LVCMOS33;
IOBUF PORT "spi_miso" IO_TYPE=LVCMOS33;
IOBUF PORT "irq_n" IO_TYPE=LVCMOS33;

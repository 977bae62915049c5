# Pins of the small flow check design, taken from the tm_top pin plan
BANK 1 VCCIO 3.3 V;
BANK 2 VCCIO 2.5 V;
BANK 6 VCCIO 2.5 V;

LOCATE COMP "clk_25m" SITE "B29";
IOBUF PORT "clk_25m" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_25m" 25 MHz;

LOCATE COMP "rx_clk" SITE "P5";
IOBUF PORT "rx_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "rx_clk" 300 MHz;
LOCATE COMP "rx_frame" SITE "R7";
IOBUF PORT "rx_frame" IO_TYPE=LVDS DIFFRESISTOR=100;

LOCATE COMP "tx_clk" SITE "D29";
IOBUF PORT "tx_clk" IO_TYPE=LVDS;

LOCATE COMP "irq_n" SITE "D26";
IOBUF PORT "irq_n" IO_TYPE=LVCMOS33;

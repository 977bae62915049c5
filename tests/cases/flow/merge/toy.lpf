# Pins of the netlist merge check, taken from the tm_top pin plan
BANK 1 VCCIO 3.3 V;
LOCATE COMP "clk_25m" SITE "B29";
IOBUF PORT "clk_25m" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_25m" 25 MHz;
LOCATE COMP "spi_mosi" SITE "A29";
IOBUF PORT "spi_mosi" IO_TYPE=LVCMOS33;
LOCATE COMP "irq_n" SITE "D26";
IOBUF PORT "irq_n" IO_TYPE=LVCMOS33;

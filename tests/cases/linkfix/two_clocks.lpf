# Two-clock test design, pins of the top-left and top banks
BANK 1 VCCIO 3.3 V;
BANK 6 VCCIO 2.5 V;

LOCATE COMP "clk_fast" SITE "P5";
IOBUF PORT "clk_fast" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk_fast" 150 MHz;

LOCATE COMP "clk_slow" SITE "B29";
IOBUF PORT "clk_slow" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_slow" 90 MHz;

LOCATE COMP "reset_n" SITE "A30";
LOCATE COMP "level_in" SITE "A31";
LOCATE COMP "word_parity" SITE "C26";
LOCATE COMP "level_out" SITE "D26";
LOCATE COMP "pulse_out" SITE "A28";
IOBUF PORT "reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "level_in" IO_TYPE=LVCMOS33;
IOBUF PORT "word_parity" IO_TYPE=LVCMOS33;
IOBUF PORT "level_out" IO_TYPE=LVCMOS33;
IOBUF PORT "pulse_out" IO_TYPE=LVCMOS33;

LOCATE COMP "clk_pin" SITE "K2";
LOCATE COMP "enable_pin" SITE "L2";
LOCATE COMP "count_pin[0]" SITE "N1";
LOCATE COMP "count_pin[1]" SITE "P4";
LOCATE COMP "count_pin[2]" SITE "R4";
LOCATE COMP "count_pin[3]" SITE "V4";
IOBUF PORT "clk_pin" IO_TYPE=LVCMOS25;
IOBUF PORT "enable_pin" IO_TYPE=LVCMOS25;
IOBUF PORT "count_pin[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "count_pin[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "count_pin[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "count_pin[3]" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk_pin" 100 MHZ;

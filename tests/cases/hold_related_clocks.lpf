LOCATE COMP "clk_pin" SITE "K2";
LOCATE COMP "enable_pin" SITE "L2";
LOCATE COMP "d_pin" SITE "N1";
LOCATE COMP "q_pin" SITE "P4";
IOBUF PORT "clk_pin" IO_TYPE=LVCMOS25;
IOBUF PORT "enable_pin" IO_TYPE=LVCMOS25;
IOBUF PORT "d_pin" IO_TYPE=LVCMOS25;
IOBUF PORT "q_pin" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk_pin" 100 MHZ;

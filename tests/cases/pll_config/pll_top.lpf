LOCATE COMP "clk_25m" SITE "A2";
IOBUF PORT "clk_25m" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk_25m" 25 MHZ;
LOCATE COMP "led" SITE "F3";
IOBUF PORT "led" IO_TYPE=LVCMOS25;

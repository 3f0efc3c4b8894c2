FREQUENCY PORT "clk" 100 MHZ;

LOCATE COMP "clk" SITE "P5";
IOBUF PORT "clk" IO_TYPE=LVCMOS25;
LOCATE COMP "d" SITE "R6";
IOBUF PORT "d" IO_TYPE=LVCMOS25;
LOCATE COMP "q_early" SITE "R4";
IOBUF PORT "q_early" IO_TYPE=LVCMOS25;
LOCATE COMP "q_late" SITE "P2";
IOBUF PORT "q_late" IO_TYPE=LVCMOS25;

# Pins of the failing case of the hold check

LOCATE COMP "clk" SITE "A2";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk" 100 MHZ;

LOCATE COMP "data_in" SITE "E13";
IOBUF PORT "data_in" IO_TYPE=LVCMOS33;
LOCATE COMP "data_out" SITE "A14";
IOBUF PORT "data_out" IO_TYPE=LVCMOS33;

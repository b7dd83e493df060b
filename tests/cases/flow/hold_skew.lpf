BLOCK RESETPATHS;
BLOCK ASYNCPATHS;

FREQUENCY PORT "clk" 100 MHZ;
FREQUENCY NET "delayed[10]" 100 MHZ;
LOCATE COMP "clk" SITE "C17";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;

LOCATE COMP "value" SITE "F15";
IOBUF PORT "value" IO_TYPE=LVCMOS33;
LOCATE COMP "seen" SITE "D15";
IOBUF PORT "seen" IO_TYPE=LVCMOS33;

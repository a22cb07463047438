# pad[0] is on the SPICB0 tile, pad[1] on an ordinary bottom I/O tile
LOCATE COMP "pad[0]" SITE "AD3";
IOBUF PORT "pad[0]" IO_TYPE=LVCMOS33 DRIVE=8;
LOCATE COMP "pad[1]" SITE "AB3";
IOBUF PORT "pad[1]" IO_TYPE=LVCMOS33 DRIVE=8;

LOCATE COMP "clk" SITE "AA1";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk" 50 MHz;

LOCATE COMP "feed_reset_n" SITE "AB1";
LOCATE COMP "feed_load" SITE "AC1";
LOCATE COMP "feed_data[0]" SITE "AD1";
LOCATE COMP "feed_data[1]" SITE "AE1";
LOCATE COMP "command_drive" SITE "AF2";
LOCATE COMP "command_index[0]" SITE "AC2";
LOCATE COMP "command_index[1]" SITE "AA2";
LOCATE COMP "command_index[2]" SITE "AA22";
LOCATE COMP "command_index[3]" SITE "AA23";
LOCATE COMP "received[0]" SITE "AB24";
LOCATE COMP "received[1]" SITE "AA24";
IOBUF PORT "feed_reset_n" IO_TYPE=LVCMOS33;
IOBUF PORT "feed_load" IO_TYPE=LVCMOS33;
IOBUF PORT "feed_data[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "feed_data[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "command_drive" IO_TYPE=LVCMOS33;
IOBUF PORT "command_index[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "command_index[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "command_index[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "command_index[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "received[0]" IO_TYPE=LVCMOS33 DRIVE=8;
IOBUF PORT "received[1]" IO_TYPE=LVCMOS33 DRIVE=8;

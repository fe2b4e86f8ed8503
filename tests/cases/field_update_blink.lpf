# Small design for field update images

# Clock
LOCATE COMP "clock" SITE "P3";
IOBUF PORT "clock" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clock" 25 MHZ;

# LED
LOCATE COMP "led" SITE "A31";
IOBUF PORT "led" IO_TYPE=LVCMOS33;

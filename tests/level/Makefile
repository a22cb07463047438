ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/buffers/tests/level

RTL := $(ROOT)/rtl/common/rdoq_pkg.sv $(ROOT)/rtl/tile/rdoq_scan_pkg.sv \
       $(ROOT)/rtl/level/rdoq_level_buffer.sv
UNIT := rdoq_level_buffer
TOP := rdoq_level_buffer
WRAPPER :=
HARNESS := level_tb

PLANTED := planted_zeroing
PLANTED_EDIT := s/read_op.levels \&\& read_op.keep\[4\*w + column\] \&\&/read_op.levels \&\&/
CAUGHT_BY := FAIL scan\|FAIL raster

include $(ROOT)/tests/buffers.mk

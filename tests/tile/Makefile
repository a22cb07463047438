ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/buffers/tests/tile

RTL := $(ROOT)/rtl/common/rdoq_pkg.sv $(ROOT)/rtl/tile/rdoq_scan_pkg.sv \
       $(ROOT)/rtl/tile/rdoq_secded_pkg.sv $(ROOT)/rtl/tile/rdoq_secded_decode.sv \
       $(ROOT)/rtl/tile/rdoq_tile_buffer.sv
UNIT := rdoq_tile_buffer
TOP := tile_top
WRAPPER := tile_top.sv
HARNESS := tile_tb

PLANTED := planted_rotation
PLANTED_EDIT := s/half_rows\[(row + 1) % 4\]/half_rows[row]/
CAUGHT_BY := FAIL reorder

include $(ROOT)/tests/buffers.mk

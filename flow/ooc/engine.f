rtl/common/rdoq_pkg.sv
rtl/engine/rdoq_engine_pkg.sv
rtl/mem/fpga/ebr_tile.sv
rtl/mem/fpga/sram_1r1w_2clk.sv
rtl/mem/fpga/sram_1r1w.sv
rtl/mem/fpga/sram_1rw1r.sv
rtl/engine/fpga/rdoq_lane_product.sv
rtl/engine/fpga/rdoq_carry_chain.sv
rtl/engine/fpga/rdoq_gated_add.sv
rtl/engine/fpga/rdoq_flip_add.sv
rtl/engine/fpga/rdoq_select_sub.sv
rtl/engine/fpga/rdoq_select_add.sv
rtl/engine/fpga/rdoq_magnitude.sv
rtl/engine/rdoq_lane.sv
rtl/engine/rdoq_engine_last_file.sv
rtl/engine/rdoq_engine_delay.sv
rtl/engine/rdoq_engine_tables.sv
rtl/engine/rdoq_engine.sv

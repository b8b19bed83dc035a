mvp_pkg.sv
mvp_gather_pkg.sv
mvp_sync2.sv
mvp_clock_gate.sv
mvp_sram_256x128.sv
mvp_sram_256x64.sv
mvp_sram_256x32.sv
mvp_regfile_128x64.sv
mvp_clock_reset.sv
mvp_axil_csr.sv
mvp_record_in.sv
mvp_lane_equal.sv
mvp_vector_regs.sv
mvp_sequencer.sv
mvp_nbr_store.sv
mvp_col_store.sv
mvp_scratch.sv
mvp_gather_address.sv
mvp_gather_crossbar.sv
mvp_gather.sv
mvp_mem_unit.sv
mvp_scale_reciprocal.sv
mvp_scale_product.sv
mvp_scale.sv
mvp_mvd_add.sv
mvp_arith_unit.sv
mvp_list_concat.sv
mvp_list_fill.sv
mvp_list_route.sv
mvp_list_weight.sv
mvp_median.sv
mvp_prune.sv
mvp_select.sv
mvp_sort.sv
mvp_list_unit.sv
mvp_output.sv
mvp_axi_manager.sv
mvp_top.sv

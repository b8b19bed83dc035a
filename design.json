{
  "top": "mvp_top",
  "files": [
    "rtl/mvp_pkg.sv",
    "rtl/mvp_gather_pkg.sv",
    "rtl/mvp_sync2.sv",
    "rtl/mvp_clock_gate.sv",
    "rtl/mvp_sram_256x128.sv",
    "rtl/mvp_sram_256x64.sv",
    "rtl/mvp_sram_256x32.sv",
    "rtl/mvp_regfile_128x64.sv",
    "rtl/mvp_clock_reset.sv",
    "rtl/mvp_axil_csr.sv",
    "rtl/mvp_record_in.sv",
    "rtl/mvp_lane_equal.sv",
    "rtl/mvp_vector_regs.sv",
    "rtl/mvp_sequencer.sv",
    "rtl/mvp_nbr_store.sv",
    "rtl/mvp_col_store.sv",
    "rtl/mvp_scratch.sv",
    "rtl/mvp_gather_address.sv",
    "rtl/mvp_gather_crossbar.sv",
    "rtl/mvp_gather.sv",
    "rtl/mvp_mem_unit.sv",
    "rtl/mvp_scale_reciprocal.sv",
    "rtl/mvp_scale_product.sv",
    "rtl/mvp_scale.sv",
    "rtl/mvp_mvd_add.sv",
    "rtl/mvp_arith_unit.sv",
    "rtl/mvp_list_concat.sv",
    "rtl/mvp_list_fill.sv",
    "rtl/mvp_list_route.sv",
    "rtl/mvp_list_weight.sv",
    "rtl/mvp_median.sv",
    "rtl/mvp_prune.sv",
    "rtl/mvp_select.sv",
    "rtl/mvp_sort.sv",
    "rtl/mvp_list_unit.sv",
    "rtl/mvp_output.sv",
    "rtl/mvp_axi_manager.sv",
    "rtl/mvp_top.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mvp_tb",
    "files": [
      "rtl/models/ICGx1_ASAP7_75t_R.sv",
      "rtl/models/fakeram_256x128.sv",
      "rtl/models/fakeram_256x64.sv",
      "rtl/models/fakeram7_256x32.sv",
      "rtl/models/fakeregfile_128x64.sv",
      "model/mvp_model_pkg.sv",
      "tb/mvp_tb_pkg.sv",
      "tb/mvp_tb_programs.sv",
      "tb/mvp_axi_subordinate.sv",
      "tb/mvp_lite_manager.sv",
      "tb/mvp_record_source.sv",
      "tb/mvp_result_sink.sv",
      "tb/mvp_port_checks.sv",
      "tb/mvp_tb.sv"
    ],
    "inc": [
      "tb",
      "ucode"
    ],
    "data": [
      "ucode/mvp_programs.hex"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=power_on",
      "+test=program_load",
      "+test=core_reset +seed=3",
      "+test=lite_reset +seed=4",
      "+test=axi_drain",
      "+test=hazards",
      "+test=neighbours +seed=5",
      "+test=av1",
      "+test=avc +seed=6",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mvp_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/mvp_func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_pu_at_8_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "mca",
  "files": [
    "rtl/mca_pkg.sv",
    "rtl/mca_sync2.sv",
    "rtl/mca_reset_sync.sv",
    "rtl/mca_clock_gate.sv",
    "rtl/mca_async_fifo.sv",
    "rtl/mca_sensor_frontend.sv",
    "rtl/mca_ring_macro.sv",
    "rtl/mca_ring_arbiter.sv",
    "rtl/mca_ring_writer.sv",
    "rtl/mca_ring.sv",
    "rtl/mca_sad_engine.sv",
    "rtl/mca_sad_array.sv",
    "rtl/mca_min_tree.sv",
    "rtl/mca_search_feed.sv",
    "rtl/mca_search_control.sv",
    "rtl/mca_search.sv",
    "rtl/mca_warp_interp.sv",
    "rtl/mca_warp_window.sv",
    "rtl/mca_warp.sv",
    "rtl/mca_accumulator.sv",
    "rtl/mca_tile_macro.sv",
    "rtl/mca_tile_buffer.sv",
    "rtl/mca_dma_fetch.sv",
    "rtl/mca_dma_writeback.sv",
    "rtl/mca_control.sv",
    "rtl/mca_sequencer.sv",
    "rtl/mca.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "ctrl_clk",
      "period_ns": 17.39,
      "target_ns": 17.39
    },
    {
      "port": "sensor_clk",
      "period_ns": 17.39,
      "target_ns": 17.39
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "sensor_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mca_tb",
    "files": [
      "tb/mca_tb_pkg.sv",
      "tb/mca_tb_sensor.sv",
      "tb/mca_tb_dma.sv",
      "tb/mca_tb_axi.sv",
      "tb/mca_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +case=roll_down +seed=1 +then=held_command +then_case=held_command",
      "+test=roll +case=roll_centred +pause_row=32 +then=top_clamp +then_case=above",
      "+test=control +case=roll_up +then=stall_top +then_case=stall_top",
      "+test=truncate +case=neighbours +then=late_slice +then_case=down_eight +then_next=up_eight",
      "+test=stalls +case=far +seed=2 +then=held_fetch +then_case=workload",
      "+test=init +case=init +then=cut_timing +then_case=cut_six +then_next=cut_five",
      "+test=overrun +case=workload +next=roll_up +last=start_down",
      "+test=registers +case=empty +then=end_order +then_case=workload",
      "+test=sensor_reset +case=threshold +seed=3 +verilator+rand+reset+2 +then=void_behind_cut +then_case=workload",
      "+test=core_reset +case=workload +blocks=40 +seed=4 +verilator+rand+reset+2 +then=long_stall +then_case=workload",
      "+test=whole_slice +case=workload +blocks=40 +then=ended_stream +then_case=workload +then_blocks=40"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/mca_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mca_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Overview of Enhanced Data Stream Array Processor, the section on the processing element"
    ]
  }
}

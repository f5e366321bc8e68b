{
  "top": "pcm_top",
  "files": [
    "rtl/pcm_pkg.sv",
    "rtl/pcm_ahb_registers.sv",
    "rtl/pcm_append_path.sv",
    "rtl/pcm_bus_stage.sv",
    "rtl/pcm_clock_divider.sv",
    "rtl/pcm_clock_gate.sv",
    "rtl/pcm_clock_mux.sv",
    "rtl/pcm_dram_arbiter.sv",
    "rtl/pcm_flash_queue.sv",
    "rtl/pcm_ingress.sv",
    "rtl/pcm_missbuf.sv",
    "rtl/pcm_missbuf_append.sv",
    "rtl/pcm_missbuf_arbiter.sv",
    "rtl/pcm_missbuf_free_list.sv",
    "rtl/pcm_missbuf_input.sv",
    "rtl/pcm_missbuf_lists.sv",
    "rtl/pcm_missbuf_merge.sv",
    "rtl/pcm_missbuf_replay.sv",
    "rtl/pcm_missbuf_trigger_queue.sv",
    "rtl/pcm_read_return.sv",
    "rtl/pcm_regfile_64x64.sv",
    "rtl/pcm_reset_sync.sv",
    "rtl/pcm_sensor_interface.sv",
    "rtl/pcm_slice.sv",
    "rtl/pcm_slice_decide.sv",
    "rtl/pcm_slice_entry_fifo.sv",
    "rtl/pcm_slice_free_pick.sv",
    "rtl/pcm_slice_input_queue.sv",
    "rtl/pcm_slice_mshr.sv",
    "rtl/pcm_slice_output.sv",
    "rtl/pcm_slice_pipeline.sv",
    "rtl/pcm_slice_plru_victim.sv",
    "rtl/pcm_slice_tag_store.sv",
    "rtl/pcm_sram_256x128.sv",
    "rtl/pcm_sram_256x34.sv",
    "rtl/pcm_sram_256x64.sv",
    "rtl/pcm_sync.sv",
    "rtl/pcm_thermal_sensor.sv",
    "rtl/pcm_top.sv",
    "rtl/pcm_write_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pcm_tb",
    "files": [
      "tb/sensor_stimulus_pkg.sv",
      "tb/pcm_tb_pkg.sv",
      "tb/pcm_tb_host.sv",
      "tb/pcm_tb_dram.sv",
      "tb/pcm_tb_flash.sv",
      "tb/pcm_tb_ahb.sv",
      "tb/pcm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=ordering",
      "+test=reset_core",
      "+test=epoch",
      "+test=reset_ahb",
      "+test=registers",
      "+test=stress +seed=1",
      "+test=stress +seed=2 +profile=entries",
      "+test=stress +seed=3 +profile=lines",
      "+test=latency",
      "+test=workload",
      "+test=cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/pcm_tb_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x34",
    "fakeregfile_64x64",
    "pcm_thermal_sensor",
    "pcm_slice",
    "pcm_missbuf"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/pcm_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
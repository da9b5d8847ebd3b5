{
  "top": "llc_tile",
  "files": [
    "rtl/llc_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_2048x39.sv",
    "rtl/sram_256x128.sv",
    "rtl/rr_arbiter.sv",
    "rtl/router_input.sv",
    "rtl/router_allocator.sv",
    "rtl/router_crossbar.sv",
    "rtl/router_output.sv",
    "rtl/router.sv",
    "rtl/tag_secded.sv",
    "rtl/plru_array.sv",
    "rtl/miss_queue.sv",
    "rtl/tag_pipeline.sv",
    "rtl/net_interface_correction.sv",
    "rtl/net_interface_receive.sv",
    "rtl/net_interface_inject.sv",
    "rtl/net_interface.sv",
    "rtl/read_mux_stage.sv",
    "rtl/bank_read_mux.sv",
    "rtl/data_bank.sv",
    "rtl/segment_checker.sv",
    "rtl/scrub_queue.sv",
    "rtl/error_log.sv",
    "rtl/cfg_port.sv",
    "rtl/cfg_registers.sv",
    "rtl/llc_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "llc_tile_tb",
    "files": [
      "model/llc_reference.sv",
      "tb/bench_env.sv",
      "tb/bench_scoreboard.sv",
      "tb/link_neighbour.sv",
      "tb/core_model.sv",
      "tb/memory_controllers.sv",
      "tb/register_driver.sv",
      "tb/bench_tests.sv",
      "tb/llc_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency,link_rate",
      "+test=miss",
      "+test=hazards",
      "+test=errors",
      "+test=tag_hard_error,late_refill_wrap,scrub_queued_write,lost_refill_heads",
      "+test=settle_refill_fault,settle_slow_node",
      "+test=registers,settle_late_owed_refill",
      "+test=resets",
      "+test=malformed,lost_refill_one_node,late_refill_node_change,settle_read_resend,settle_refill_fault_one_entry",
      "+test=random +seed=1",
      "+test=random +seed=2 +tile_x=5 +tile_y=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/llc_reference.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_2048x39",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/llc_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

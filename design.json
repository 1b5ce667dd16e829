{
  "top": "inverell_rja",
  "files": [
    "rtl/rja_pkg.sv",
    "rtl/rja_schedule_pkg.sv",
    "rtl/inverell_rja.sv",
    "rtl/rja_ahb_slave.sv",
    "rtl/rja_bank_arbiter.sv",
    "rtl/rja_block_pack.sv",
    "rtl/rja_camera_regs.sv",
    "rtl/rja_clock_gate.sv",
    "rtl/rja_dispatcher.sv",
    "rtl/rja_fifo_read.sv",
    "rtl/rja_fifo_write.sv",
    "rtl/rja_host_port.sv",
    "rtl/rja_jacobian_unit.sv",
    "rtl/rja_lane.sv",
    "rtl/rja_lane_fetch.sv",
    "rtl/rja_lane_flags.sv",
    "rtl/rja_lane_sequencer.sv",
    "rtl/rja_multiplier.sv",
    "rtl/rja_output_queue.sv",
    "rtl/rja_projection_unit.sv",
    "rtl/rja_reciprocal_unit.sv",
    "rtl/rja_reset_control.sv",
    "rtl/rja_reset_sync.sv",
    "rtl/rja_sram_1p_256x64.sv",
    "rtl/rja_sram_2p_256x32.sv",
    "rtl/rja_sync2.sv",
    "rtl/rja_transform_unit.sv",
    "rtl/rja_value_store.sv",
    "rtl/rja_weight_unit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "clk_fabric",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "inverell_rja_tb",
    "files": [
      "tb/rja_ahb_master.sv",
      "tb/rja_result_monitor.sv",
      "tb/rja_scoreboard.sv",
      "tb/inverell_rja_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload",
      "tests/cases/formats",
      "tests/cases/banks",
      "tests/cases/camera_write"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=banks",
      "+test=backpressure +seed=3",
      "+test=lane_offset",
      "+test=formats",
      "+test=ahb",
      "+test=reset_fabric +seed=5",
      "+test=reset_core +seed=7",
      "+test=reset_both +seed=11",
      "+test=camera_write",
      "+test=reset_clocks +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rja_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_obs_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An Implementation of a PCI Interface for H.264/AVC Encoder"
    ]
  }
}

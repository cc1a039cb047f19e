{
  "top": "tektite_cem",
  "files": [
    "rtl/cem_pkg.sv",
    "rtl/cem_mult.sv",
    "rtl/cem_sram_2p_256x32.sv",
    "rtl/cem_sram_1p_256x64.sv",
    "rtl/cem_partition_ctrl.sv",
    "rtl/cem_mode_engine.sv",
    "rtl/cem_detuning_acc.sv",
    "rtl/cem_field_engine.sv",
    "rtl/cem_partition.sv",
    "rtl/cem_sync.sv",
    "rtl/cem_reset_sync.sv",
    "rtl/cem_clock_gate.sv",
    "rtl/cem_clock_divider.sv",
    "rtl/cem_fifo_flush.sv",
    "rtl/cem_async_fifo.sv",
    "rtl/cem_drive_table.sv",
    "rtl/cem_slot_sequencer.sv",
    "rtl/cem_noise_gen.sv",
    "rtl/cem_probe_collector.sv",
    "rtl/cem_capture.sv",
    "rtl/cem_axi_slave.sv",
    "rtl/cem_regs.sv",
    "rtl/tektite_cem.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.299,
      "target_ns": 7.299
    },
    {
      "port": "conv_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "conv_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tektite_cem_tb",
    "files": [
      "tb/cem_bench_pkg.sv",
      "tb/tektite_cem_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=detuning_limits",
      "+test=halt_clear_run",
      "+test=drive_order",
      "+test=drive_slot_read",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=conv_reset",
      "+test=registers",
      "+test=capture",
      "+test=first_reset_core",
      "+test=short_resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cem_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "cem_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/synth.mk",
    "sdc": [
      "constraints/tektite_cem.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": 256
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst",
      "doc/interface.rst"
    ]
  }
}

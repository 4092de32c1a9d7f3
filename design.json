{
  "top": "elblag_trig",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/iq_slice.sv",
    "rtl/rrc_filter.sv",
    "rtl/farrow_interp.sv",
    "rtl/timing_loop.sv",
    "rtl/carrier_loop.sv",
    "rtl/sync_correlator.sv",
    "rtl/trigger_path.sv",
    "rtl/capture_buffer.sv",
    "rtl/capture_ctrl.sv",
    "rtl/ring_node.sv",
    "rtl/ring_regs.sv",
    "rtl/config_cdc.sv",
    "rtl/raw_bus_pipe.sv",
    "rtl/elblag_trig.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "elblag_trig_tb",
    "files": [
      "tb/elblag_trig_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gapped +seed=1",
      "+test=stalls +seed=2",
      "+test=busy",
      "+test=main_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=config",
      "+test=levels"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/trigger_path.py",
  "macros": [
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
    "figure": "bench_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

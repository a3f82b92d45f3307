{
  "top": "dpc_site",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/synchronizer.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/trig_table.sv",
    "rtl/common/ring_stage.sv",
    "rtl/common/ring_crossing_settings.sv",
    "rtl/common/ring_crossing_snapshot.sv",
    "rtl/site/fh_ingress_write.sv",
    "rtl/site/fh_ingress_read.sv",
    "rtl/site/fh_ingress.sv",
    "rtl/site/derotator.sv",
    "rtl/site/dmrs_pilot.sv",
    "rtl/site/corr_lane.sv",
    "rtl/site/dmrs_corr.sv",
    "rtl/site/loop_energy.sv",
    "rtl/site/loop_peak.sv",
    "rtl/site/loop_phase.sv",
    "rtl/site/loop_cordic.sv",
    "rtl/site/loop_filter.sv",
    "rtl/site/freq_loop.sv",
    "rtl/site/chan_est.sv",
    "rtl/site/ring_node.sv",
    "rtl/site/dpc_site.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833333,
      "target_ns": 0.833333
    },
    {
      "port": "fh_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "ring_clk",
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
      "port": "fh_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpc_site_tb",
    "files": [
      "tb/model/dpc_model_pkg.sv",
      "tb/site/dpc_site_stimulus_pkg.sv",
      "tb/site/readout_check.sv",
      "tb/dpc_site_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=resets +seed=7 +verilator+rand+reset+2",
      "+test=reset_sweep",
      "+test=enable",
      "+test=backpressure",
      "+test=ring",
      "+test=errors",
      "+test=doppler",
      "+test=table"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/model/dpc_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/dpc_site/setup.tcl",
    "sdc": [
      "constraints/dpc_site_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_re_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

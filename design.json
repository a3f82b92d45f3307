{
  "top": "dpc_top",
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
    "rtl/site/dpc_site.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/top/sram_write_buffer.sv",
    "rtl/top/transport_stage.sv",
    "rtl/top/sbuf_ctrl.sv",
    "rtl/top/cest_ctrl.sv",
    "rtl/top/align_ctrl.sv",
    "rtl/top/combiner.sv",
    "rtl/top/out_if.sv",
    "rtl/top/site_ctrl.sv",
    "rtl/top/ring_master.sv",
    "rtl/top/dpc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833333,
      "target_ns": 0.833333
    },
    {
      "port": "fh_clk0",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "fh_clk1",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "fh_clk2",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "fh_clk3",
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
      "port": "fh_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "fh_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "fh_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "fh_rst_n3",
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
    "top": "dpc_top_tb",
    "files": [
      "tb/model/dpc_model_pkg.sv",
      "tb/top/top_bench_pkg.sv",
      "tb/top/fakeram_256x128_model.sv",
      "tb/top/fronthaul_source.sv",
      "tb/top/ring_driver.sv",
      "tb/dpc_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +verilator+quiet",
      "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+2 +verilator+quiet",
      "+test=enable +seed=3 +verilator+quiet",
      "+test=skew +seed=4 +verilator+quiet",
      "+test=sweep +seed=5 +verilator+quiet",
      "+test=late +seed=6 +verilator+quiet",
      "+test=backpressure +seed=7 +verilator+quiet",
      "+test=fullbuffer +seed=8 +verilator+quiet",
      "+test=ring +seed=9 +verilator+quiet",
      "+test=fhreset +seed=10 +verilator+quiet",
      "+test=mismatch +seed=11 +verilator+quiet",
      "+test=overrun +seed=13 +verilator+quiet"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/model/dpc_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "dpc_site"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dpc_top/setup.tcl",
    "sdc": [
      "constraints/dpc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_out_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

rtl/common/clock_gate.sv
rtl/common/synchronizer.sv
rtl/common/reset_sync.sv
rtl/common/trig_table.sv
rtl/common/ring_stage.sv
rtl/common/ring_crossing_settings.sv
rtl/common/ring_crossing_snapshot.sv
rtl/site/fh_ingress_write.sv
rtl/site/fh_ingress_read.sv
rtl/site/fh_ingress.sv
rtl/site/derotator.sv
rtl/site/dmrs_pilot.sv
rtl/site/corr_lane.sv
rtl/site/dmrs_corr.sv
rtl/site/loop_energy.sv
rtl/site/loop_peak.sv
rtl/site/loop_phase.sv
rtl/site/loop_cordic.sv
rtl/site/loop_filter.sv
rtl/site/freq_loop.sv
rtl/site/chan_est.sv
rtl/site/ring_node.sv
rtl/site/dpc_site.sv
rtl/common/sram_256x128.sv
rtl/top/sram_write_buffer.sv
rtl/top/transport_stage.sv
rtl/top/sbuf_ctrl.sv
rtl/top/cest_ctrl.sv
rtl/top/align_ctrl.sv
rtl/top/combiner.sv
rtl/top/out_if.sv
rtl/top/site_ctrl.sv
rtl/top/ring_master.sv
rtl/top/dpc_top.sv
tb/cells/icg_model.sv
tb/top/fakeram_256x128_model.sv
tb/model/dpc_model_pkg.sv
tb/top/top_bench_pkg.sv
tb/top/fronthaul_source.sv
tb/top/ring_driver.sv
tests/unit/top_ports.sv
tests/unit/held_join_tb.sv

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
tb/cells/icg_model.sv
tb/model/dpc_model_pkg.sv
tb/site/dpc_site_stimulus_pkg.sv
tests/unit/tag_error_tb.sv

rtl/common/synchronizer.sv
rtl/common/reset_sync.sv
rtl/common/ring_stage.sv
rtl/common/ring_crossing_settings.sv
rtl/common/ring_crossing_snapshot.sv
rtl/site/ring_node.sv
tests/unit/ring_node_tb.sv

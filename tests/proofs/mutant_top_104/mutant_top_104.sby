[tasks]
prove
fail

[options]
prove: mode prove
fail: mode bmc
fail: depth 30

[engines]
prove: abc pdr
fail: smtbmc

[script]
prove: read_slang synchronizer.sv reset_sync.sv ring_stage.sv ring_crossing_settings.sv ring_crossing_snapshot.sv ring_node.sv mutant_top_104.sv
fail: read_slang -DFAIL_DEMO synchronizer.sv reset_sync.sv ring_stage.sv ring_crossing_settings.sv ring_crossing_snapshot.sv ring_node_faulty.sv mutant_top_104.sv
prep -top mutant_top_104
prove: cutpoint ring_node/u_settings
fail: cutpoint ring_node_faulty/u_settings
async2sync

[files]
synchronizer.sv
reset_sync.sv
ring_stage.sv
ring_crossing_settings.sv
ring_crossing_snapshot.sv
ring_node.sv
ring_node_faulty.sv
mutant_top_104.sv

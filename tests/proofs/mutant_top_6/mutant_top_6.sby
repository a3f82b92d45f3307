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
prove: read_slang trig_table.sv corr_lane.sv dmrs_corr_shadow.sv mutant_top_6.sv
fail: read_slang -DFAIL_DEMO trig_table.sv corr_lane.sv dmrs_corr_shadow.sv mutant_top_6.sv
prep -top mutant_top_6
async2sync

[files]
trig_table.sv
corr_lane.sv
dmrs_corr_shadow.sv
mutant_top_6.sv

[tasks]
prove
fail

[options]
prove: mode prove
fail: mode bmc
fail: depth 12

[engines]
prove: abc pdr
fail: smtbmc

[script]
prove: read_slang sram_write_buffer.sv sbuf_ctrl.sv cest_ctrl_shadow.sv transport_stage.sv mutant_top_93.sv
fail: read_slang -DFAIL_DEMO sram_write_buffer.sv sbuf_ctrl.sv cest_ctrl_shadow.sv transport_stage.sv mutant_top_93.sv
prep -top mutant_top_93
async2sync

[files]
sram_write_buffer.sv
sbuf_ctrl.sv
cest_ctrl_shadow.sv
transport_stage.sv
mutant_top_93.sv

set design $::env(DESIGN)
source flow/$design/setup.tcl

read_db $build/eco.odb
set final $::env(FINAL_DIR)
write_def $final/$design.def
write_verilog $final/$design.v

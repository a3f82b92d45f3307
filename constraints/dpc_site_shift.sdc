# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fh_clk -period 10000 [get_ports fh_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift holds scan_en at 1, which also opens both clock gates through their test enable.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE_CLK PORTS
set core [at_mean_arrival core_clk]
set core_scan_in [lmap chain {4 5 6 7 8 9 10 11 12 13 14 15} { string cat "scan_in\[$chain\]" }]
set core_scan_out [lmap chain {4 5 6 7 8 9 10 11 12 13 14 15} { string cat "scan_out\[$chain\]" }]
set core_inputs [concat {sb_ready core_gate_en core_site_en} $core_scan_in]
set core_outputs [concat {sb_valid sb_data* sb_antenna* sb_tag* ce_valid ce_data* ce_antenna* ce_tag* st_idle st_restart st_error} $core_scan_out]
set_input_delay {*}$core -max 4000 [get_ports $core_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_inputs]
set_output_delay {*}$core -max 4000 [get_ports $core_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_outputs]

# FH_CLK PORTS
set fh [at_mean_arrival fh_clk]
set fh_inputs {fh_tdata* fh_tvalid fh_tlast fh_tuser* scan_in[1] scan_in[2] scan_in[3]}
set fh_outputs {fh_tready scan_out[1] scan_out[2] scan_out[3]}
set_input_delay {*}$fh -max 4000 [get_ports $fh_inputs]
set_input_delay {*}$fh -min 0 [get_ports $fh_inputs]
set_output_delay {*}$fh -max 4000 [get_ports $fh_outputs]
set_output_delay {*}$fh -min 0 [get_ports $fh_outputs]

# RING_CLK PORTS
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 4000 [get_ports {ring_in* scan_in[0]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in* scan_in[0]}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out* scan_out[0]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out* scan_out[0]}]

# RESETS
# Each reset is asynchronous at its port and enters a two-flop synchronizer of its own domain. The bound
# keeps the port's wire to both flops shorter than one shift period, and hold has no meaning.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# fh_rst_n is bounded by one shift period.
set_input_delay {*}$fh 0 [get_ports fh_rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports fh_rst_n]
set_false_path -hold -from [get_ports fh_rst_n]

# ring_rst_n is bounded by one shift period.
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# CROSSINGS
# Chains never mix domains, so in shift no data crosses between clocks. The functional crossings (Gray
# pointers, toggle handshakes) stay bounded by one shift period, and their hold has no meaning.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks fh_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fh_clk] -to [get_clocks core_clk]

# Read pointer, restart and enable levels, core_clk to fh_clk
set_max_delay -ignore_clock_latency 10000 -from [get_clocks core_clk] -to [get_clocks fh_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fh_clk]

# Ring register set by toggle handshake, ring_clk to core_clk
set_max_delay -ignore_clock_latency 10000 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Read-only snapshot and handshake bits, core_clk to ring_clk
set_max_delay -ignore_clock_latency 10000 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

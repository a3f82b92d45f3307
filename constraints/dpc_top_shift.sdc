# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fh_clk0 -period 10000 [get_ports fh_clk0]
create_clock -name fh_clk1 -period 10000 [get_ports fh_clk1]
create_clock -name fh_clk2 -period 10000 [get_ports fh_clk2]
create_clock -name fh_clk3 -period 10000 [get_ports fh_clk3]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its own delays get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# MODE
# Shift holds scan_en at 1, which also opens every clock gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# FRONTHAUL PORTS
set fh0 [at_mean_arrival fh_clk0]
set_input_delay {*}$fh0 -max 4000 [get_ports {fh0_tdata* fh0_tvalid fh0_tlast fh0_tuser* scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$fh0 -min 0 [get_ports {fh0_tdata* fh0_tvalid fh0_tlast fh0_tuser* scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$fh0 -max 4000 [get_ports {fh0_tready scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$fh0 -min 0 [get_ports {fh0_tready scan_out[1] scan_out[2] scan_out[3]}]

set fh1 [at_mean_arrival fh_clk1]
set_input_delay {*}$fh1 -max 4000 [get_ports {fh1_tdata* fh1_tvalid fh1_tlast fh1_tuser* scan_in[17] scan_in[18] scan_in[19]}]
set_input_delay {*}$fh1 -min 0 [get_ports {fh1_tdata* fh1_tvalid fh1_tlast fh1_tuser* scan_in[17] scan_in[18] scan_in[19]}]
set_output_delay {*}$fh1 -max 4000 [get_ports {fh1_tready scan_out[17] scan_out[18] scan_out[19]}]
set_output_delay {*}$fh1 -min 0 [get_ports {fh1_tready scan_out[17] scan_out[18] scan_out[19]}]

set fh2 [at_mean_arrival fh_clk2]
set_input_delay {*}$fh2 -max 4000 [get_ports {fh2_tdata* fh2_tvalid fh2_tlast fh2_tuser* scan_in[33] scan_in[34] scan_in[35]}]
set_input_delay {*}$fh2 -min 0 [get_ports {fh2_tdata* fh2_tvalid fh2_tlast fh2_tuser* scan_in[33] scan_in[34] scan_in[35]}]
set_output_delay {*}$fh2 -max 4000 [get_ports {fh2_tready scan_out[33] scan_out[34] scan_out[35]}]
set_output_delay {*}$fh2 -min 0 [get_ports {fh2_tready scan_out[33] scan_out[34] scan_out[35]}]

set fh3 [at_mean_arrival fh_clk3]
set_input_delay {*}$fh3 -max 4000 [get_ports {fh3_tdata* fh3_tvalid fh3_tlast fh3_tuser* scan_in[49] scan_in[50] scan_in[51]}]
set_input_delay {*}$fh3 -min 0 [get_ports {fh3_tdata* fh3_tvalid fh3_tlast fh3_tuser* scan_in[49] scan_in[50] scan_in[51]}]
set_output_delay {*}$fh3 -max 4000 [get_ports {fh3_tready scan_out[49] scan_out[50] scan_out[51]}]
set_output_delay {*}$fh3 -min 0 [get_ports {fh3_tready scan_out[49] scan_out[50] scan_out[51]}]

# CORE_CLK PORTS
set core_scan_bits {}
foreach base {0 16 32 48} {
    for {set bit 4} {$bit < 16} {incr bit} {
        lappend core_scan_bits [expr {$base + $bit}]
    }
}
for {set bit 65} {$bit < 80} {incr bit} {
    lappend core_scan_bits $bit
}
set core_inputs [concat dmd_tready [lmap bit $core_scan_bits { string cat "scan_in\[$bit\]" }]]
set core_outputs [concat {dmd_tdata* dmd_tvalid dmd_tlast dmd_tuser*} [lmap bit $core_scan_bits { string cat "scan_out\[$bit\]" }]]

set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 4000 [get_ports $core_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_inputs]
set_output_delay {*}$core -max 4000 [get_ports $core_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_outputs]

# RING_CLK PORTS
set ring_scan_bits {0 16 32 48 64}
set ring_inputs [concat ring_in* [lmap bit $ring_scan_bits { string cat "scan_in\[$bit\]" }]]
set ring_outputs [concat ring_out* [lmap bit $ring_scan_bits { string cat "scan_out\[$bit\]" }]]

set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 4000 [get_ports $ring_inputs]
set_input_delay {*}$ring -min 0 [get_ports $ring_inputs]
set_output_delay {*}$ring -max 4000 [get_ports $ring_outputs]
set_output_delay {*}$ring -min 0 [get_ports $ring_outputs]

# RESETS
# Each reset is asynchronous at its port and enters a two-flop synchronizer of its own domain. The bound
# keeps the port's wire to both flops within one shift period, and hold has no meaning.
set_max_delay -ignore_clock_latency 10000 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# The fronthaul resets go straight to the partitions' synchronizers, as above.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {fh_rst_n0 fh_rst_n1 fh_rst_n2 fh_rst_n3}]
set_false_path -hold -from [get_ports {fh_rst_n0 fh_rst_n1 fh_rst_n2 fh_rst_n3}]

# The ring reset enters ring_master's synchronizer and the partitions' ones, as above.
set_max_delay -ignore_clock_latency 10000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# CROSSINGS
# Chains never mix domains, so in shift no data crosses between clocks. The toggle handshakes between
# ring_clk and core_clk stay bounded by one shift period, and their hold has no meaning.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# The same bound from core_clk back to ring_clk.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

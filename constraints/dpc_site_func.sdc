# CLOCKS
source constraints/core_period.tcl
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fh_clk -period 2560 [get_ports fh_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# The functional mode holds scan_en at 0. The flow sets flow_scan_en_free and leaves it open, so that
# placement and repair also see the shift paths and the scan enable tree.
if {![info exists ::flow_scan_en_free]} {
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE_CLK INTERFACES
set core [at_mean_arrival core_clk]

# Each budget is the top's share of its path as measured flat on a trial layout of release 2.0 at
# 833.3 ps, plus half of what the whole path left, in steps of 5 ps. Where the top's worst port and the
# partition's worst port of a group differ, the budget is the largest that leaves the partition 10 ps.

# sb_ready comes from the top's symbol buffer register below the partition.
set_input_delay {*}$core -max 285 [get_ports sb_ready]
set_input_delay {*}$core -min 0 [get_ports sb_ready]

# The gate enable register sits in the top rows beside the core_clk pin.
set_input_delay {*}$core -max 455 [get_ports core_gate_en]
set_input_delay {*}$core -min 0 [get_ports core_gate_en]

# core_site_en travels from the site controller in the centre of the top.
set_input_delay {*}$core -max 510 [get_ports core_site_en]
set_input_delay {*}$core -min 0 [get_ports core_site_en]

# The outputs leave the top its wire to the south band and the logic ahead of its registers.
set_output_delay {*}$core -max 515 [get_ports {sb_valid sb_data* sb_antenna* sb_tag*}]
set_output_delay {*}$core -min 0 [get_ports {sb_valid sb_data* sb_antenna* sb_tag*}]
set_output_delay {*}$core -max 630 [get_ports {ce_valid ce_data* ce_antenna* ce_tag*}]
set_output_delay {*}$core -min 0 [get_ports {ce_valid ce_data* ce_antenna* ce_tag*}]
set_output_delay {*}$core -max 450 [get_ports {st_idle st_restart st_error}]
set_output_delay {*}$core -min 0 [get_ports {st_idle st_restart st_error}]

# FH_CLK INTERFACES
# The top's 1,150 ps at its fronthaul ports, plus 100 ps for its port buffer and the wire along the north
# strip to the partition's pin.
set fh [at_mean_arrival fh_clk]
set_input_delay {*}$fh -max 1250 [get_ports {fh_tdata* fh_tvalid fh_tlast fh_tuser*}]
set_input_delay {*}$fh -min 0 [get_ports {fh_tdata* fh_tvalid fh_tlast fh_tuser*}]
set_output_delay {*}$fh -max 1250 [get_ports fh_tready]
set_output_delay {*}$fh -min 0 [get_ports fh_tready]

# RING_CLK INTERFACES
# The top's 5 ns at its ring ports, plus 500 ps for the way from the ring master or the previous site.
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 5500 [get_ports ring_in*]
set_input_delay {*}$ring -min 0 [get_ports ring_in*]
set_output_delay {*}$ring -max 5500 [get_ports ring_out*]
set_output_delay {*}$ring -min 0 [get_ports ring_out*]

# SCAN PORTS
# Chain 0 runs on ring_clk, chains 1 to 3 on fh_clk and chains 4 to 15 on core_clk. In this mode they carry
# no data and get their domain's ordinary budgets.
set_input_delay {*}$ring -max 5500 [get_ports {scan_in[0]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$ring -max 5500 [get_ports {scan_out[0]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[0]}]

set fh_scan_in {scan_in[1] scan_in[2] scan_in[3]}
set fh_scan_out {scan_out[1] scan_out[2] scan_out[3]}
set_input_delay {*}$fh -max 1250 [get_ports $fh_scan_in]
set_input_delay {*}$fh -min 0 [get_ports $fh_scan_in]
set_output_delay {*}$fh -max 1250 [get_ports $fh_scan_out]
set_output_delay {*}$fh -min 0 [get_ports $fh_scan_out]

set core_scan_in [lmap chain {4 5 6 7 8 9 10 11 12 13 14 15} { string cat "scan_in\[$chain\]" }]
set core_scan_out [lmap chain {4 5 6 7 8 9 10 11 12 13 14 15} { string cat "scan_out\[$chain\]" }]
set_input_delay {*}$core -max 505 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 495 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# The scan enable reaches registers of all three domains. The flow times it on core_clk, the fastest, and
# the crossing bounds below cover its paths into the other two.
if {[info exists ::flow_scan_en_free]} {
    set_input_delay {*}$core -max 300 [get_ports scan_en]
    set_input_delay {*}$core -min 0 [get_ports scan_en]
}

# RESETS
# Each reset is asynchronous at its port and enters a two-flop synchronizer of its own domain. The bound
# keeps the port's wire to both flops shorter than one period of that domain, and hold has no meaning.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# fh_rst_n is bounded by one fh_clk period.
set_input_delay {*}$fh 0 [get_ports fh_rst_n]
set_max_delay -ignore_clock_latency 2560 -from [get_ports fh_rst_n]
set_false_path -hold -from [get_ports fh_rst_n]

# ring_rst_n is bounded by one ring_clk period.
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# CROSSINGS
# The ingress FIFO's write pointer and drop count cross in Gray code, and its restart state as single
# bits, each through two synchronizer flops. A FIFO word is read only after the pointer that covers it has
# passed them. One core_clk period bounds the skew between pointer bits and settles every word first.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks fh_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fh_clk] -to [get_clocks core_clk]

# The read pointer returns in Gray code, and the restart and enable levels as single synchronized bits.
# One core_clk period, the shorter of the two, bounds the skew between pointer bits.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks fh_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fh_clk]

# The ring registers reach core_clk by a toggle handshake that holds them steady until the request has
# passed two synchronizer flops. One core_clk period bounds every bit against the request.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# The read-only snapshot returns by the second toggle handshake, held steady in the same way, and the
# handshakes' acknowledge and ask bits cross synchronized.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

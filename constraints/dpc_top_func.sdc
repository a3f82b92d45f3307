# CLOCKS
source constraints/core_period.tcl
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fh_clk0 -period 2560 [get_ports fh_clk0]
create_clock -name fh_clk1 -period 2560 [get_ports fh_clk1]
create_clock -name fh_clk2 -period 2560 [get_ports fh_clk2]
create_clock -name fh_clk3 -period 2560 [get_ports fh_clk3]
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
# The functional mode holds scan_en at 0. The flow sets flow_scan_en_free and leaves it open, so that
# placement and repair also see the shift paths and the scan enable tree.
if {![info exists ::flow_scan_en_free]} {
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# FRONTHAUL INTERFACES
set fh0 [at_mean_arrival fh_clk0]
set_input_delay {*}$fh0 -max 1150 [get_ports {fh0_tdata* fh0_tvalid fh0_tlast fh0_tuser*}]
set_input_delay {*}$fh0 -min 0 [get_ports {fh0_tdata* fh0_tvalid fh0_tlast fh0_tuser*}]
set_output_delay {*}$fh0 -max 1150 [get_ports fh0_tready]
set_output_delay {*}$fh0 -min 0 [get_ports fh0_tready]

set fh1 [at_mean_arrival fh_clk1]
set_input_delay {*}$fh1 -max 1150 [get_ports {fh1_tdata* fh1_tvalid fh1_tlast fh1_tuser*}]
set_input_delay {*}$fh1 -min 0 [get_ports {fh1_tdata* fh1_tvalid fh1_tlast fh1_tuser*}]
set_output_delay {*}$fh1 -max 1150 [get_ports fh1_tready]
set_output_delay {*}$fh1 -min 0 [get_ports fh1_tready]

set fh2 [at_mean_arrival fh_clk2]
set_input_delay {*}$fh2 -max 1150 [get_ports {fh2_tdata* fh2_tvalid fh2_tlast fh2_tuser*}]
set_input_delay {*}$fh2 -min 0 [get_ports {fh2_tdata* fh2_tvalid fh2_tlast fh2_tuser*}]
set_output_delay {*}$fh2 -max 1150 [get_ports fh2_tready]
set_output_delay {*}$fh2 -min 0 [get_ports fh2_tready]

set fh3 [at_mean_arrival fh_clk3]
set_input_delay {*}$fh3 -max 1150 [get_ports {fh3_tdata* fh3_tvalid fh3_tlast fh3_tuser*}]
set_input_delay {*}$fh3 -min 0 [get_ports {fh3_tdata* fh3_tvalid fh3_tlast fh3_tuser*}]
set_output_delay {*}$fh3 -max 1150 [get_ports fh3_tready]
set_output_delay {*}$fh3 -min 0 [get_ports fh3_tready]

# DEMODULATOR INTERFACE
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 355 [get_ports dmd_tready]
set_input_delay {*}$core -min 0 [get_ports dmd_tready]
set_output_delay {*}$core -max 355 [get_ports {dmd_tdata* dmd_tvalid dmd_tlast dmd_tuser*}]
set_output_delay {*}$core -min 0 [get_ports {dmd_tdata* dmd_tvalid dmd_tlast dmd_tuser*}]

# RING INTERFACE
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 5000 [get_ports ring_in*]
set_input_delay {*}$ring -min 0 [get_ports ring_in*]
set_output_delay {*}$ring -max 5000 [get_ports ring_out*]
set_output_delay {*}$ring -min 0 [get_ports ring_out*]

# SCAN PORTS
# Bits 16K to 16K+15 pass to u_siteK (its chain 0 on ring_clk, 1 to 3 on fh_clkK, 4 to 15 on core_clk), bit
# 64 is the top's ring_clk chain and bits 65 to 79 its core_clk chains. In this mode they carry no data, so each
# is timed against its domain's clock with almost no delay outside. That leaves nearly the whole period for
# the wire across the block to u_site3, whose chains enter and leave on the west edge. The maximum is 1 ps
# rather than 0, because a maximum of 0 ps came out below the 0 ns budget when counted from the mean clock
# arrival at SS (run R13).
set scan_max 1
set ring_scan_bits {0 16 32 48 64}
set core_scan_bits {}
foreach base {0 16 32 48} {
    for {set bit 4} {$bit < 16} {incr bit} {
        lappend core_scan_bits [expr {$base + $bit}]
    }
}
for {set bit 65} {$bit < 80} {incr bit} {
    lappend core_scan_bits $bit
}
set ring_scan_in [lmap bit $ring_scan_bits { string cat "scan_in\[$bit\]" }]
set ring_scan_out [lmap bit $ring_scan_bits { string cat "scan_out\[$bit\]" }]
set core_scan_in [lmap bit $core_scan_bits { string cat "scan_in\[$bit\]" }]
set core_scan_out [lmap bit $core_scan_bits { string cat "scan_out\[$bit\]" }]

set_input_delay {*}$ring -max $scan_max [get_ports $ring_scan_in]
set_input_delay {*}$ring -min 0 [get_ports $ring_scan_in]
set_output_delay {*}$ring -max $scan_max [get_ports $ring_scan_out]
set_output_delay {*}$ring -min 0 [get_ports $ring_scan_out]
set_input_delay {*}$core -max $scan_max [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max $scan_max [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fh0 -max $scan_max [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$fh0 -min 0 [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$fh0 -max $scan_max [get_ports {scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$fh0 -min 0 [get_ports {scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$fh1 -max $scan_max [get_ports {scan_in[17] scan_in[18] scan_in[19]}]
set_input_delay {*}$fh1 -min 0 [get_ports {scan_in[17] scan_in[18] scan_in[19]}]
set_output_delay {*}$fh1 -max $scan_max [get_ports {scan_out[17] scan_out[18] scan_out[19]}]
set_output_delay {*}$fh1 -min 0 [get_ports {scan_out[17] scan_out[18] scan_out[19]}]
set_input_delay {*}$fh2 -max $scan_max [get_ports {scan_in[33] scan_in[34] scan_in[35]}]
set_input_delay {*}$fh2 -min 0 [get_ports {scan_in[33] scan_in[34] scan_in[35]}]
set_output_delay {*}$fh2 -max $scan_max [get_ports {scan_out[33] scan_out[34] scan_out[35]}]
set_output_delay {*}$fh2 -min 0 [get_ports {scan_out[33] scan_out[34] scan_out[35]}]
set_input_delay {*}$fh3 -max $scan_max [get_ports {scan_in[49] scan_in[50] scan_in[51]}]
set_input_delay {*}$fh3 -min 0 [get_ports {scan_in[49] scan_in[50] scan_in[51]}]
set_output_delay {*}$fh3 -max $scan_max [get_ports {scan_out[49] scan_out[50] scan_out[51]}]
set_output_delay {*}$fh3 -min 0 [get_ports {scan_out[49] scan_out[50] scan_out[51]}]

# The scan enable reaches registers of both top domains. The flow times it against core_clk alone, so that
# its buffer tree is built for the fastest, and with no delay outside, since it only changes between
# shift and capture at the tester's pace. A delay on ring_clk as well would make its core_clk paths
# crossings and hold them to the crossing bound below.
# The partitions' scan enable pins also check setup against fh_clk and ring_clk, which have no common
# period with core_clk, so those checks are left out of the flow.
# The partitions' fine clock gates take scan_en at their test enables, checked against the gates' early
# clock, and in one period the port's wire to u_site3 came out 160 ps short (run R27). Timing repair then
# stopped on it for the whole top. Sign-off holds scan_en at 0 in the functional mode and times its changes
# in the shift mode at 10 ns, so the flow gives it two periods of core_clk.
if {[info exists ::flow_scan_en_free]} {
    set_input_delay {*}$core 0 [get_ports scan_en]
    set_false_path -from [get_ports scan_en] -to [get_clocks {fh_clk0 fh_clk1 fh_clk2 fh_clk3 ring_clk}]
    set_multicycle_path 2 -setup -from [get_ports scan_en]
    set_multicycle_path 1 -hold -from [get_ports scan_en]
}

# RESETS
# Each reset is asynchronous at its port and enters a two-flop synchronizer of its own domain, at the top
# or in the partition. The bound keeps the port's wire to both flops within one period of that domain, and
# hold has no meaning.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# The fronthaul resets go straight to the partitions' synchronizers, as above.
set_max_delay -ignore_clock_latency 2560 -from [get_ports {fh_rst_n0 fh_rst_n1 fh_rst_n2 fh_rst_n3}]
set_false_path -hold -from [get_ports {fh_rst_n0 fh_rst_n1 fh_rst_n2 fh_rst_n3}]

# The ring reset enters ring_master's synchronizer and the partitions' ones, as above.
set_max_delay -ignore_clock_latency 10000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# CROSSINGS
# ring_master's registers reach core_clk by a toggle handshake that holds them steady until the toggle
# has passed two synchronizer flops. One core_clk period bounds every bit against the toggle.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# The read-only snapshot returns to ring_clk by the second toggle handshake, held steady in the same way.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

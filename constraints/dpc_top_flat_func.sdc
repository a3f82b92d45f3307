# PARTITION CROSSINGS, TIMED FLAT
# At the top the partitions are timed by their Liberty views, which hold no path between a fronthaul clock
# and core_clk, so these bounds live here and are read only where the partitions' netlists are linked in.
# Each partition's ingress FIFO crosses between its fronthaul clock and core_clk: Gray pointers and single
# bits through two synchronizer flops, and a word is read only once the pointer that covers it has passed
# them. The partitions keep their own bound of one core_clk period on these paths.
source constraints/core_period.tcl
set_max_delay -ignore_clock_latency $core_period -from [get_clocks {fh_clk0 fh_clk1 fh_clk2 fh_clk3}] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks {fh_clk0 fh_clk1 fh_clk2 fh_clk3}] -to [get_clocks core_clk]

# The same bound from core_clk back to each fronthaul clock.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks {fh_clk0 fh_clk1 fh_clk2 fh_clk3}]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {fh_clk0 fh_clk1 fh_clk2 fh_clk3}]

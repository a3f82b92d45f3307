# core_clk period in ps: 1.2 GHz
# A report of the 1.125 GHz clock plan sets core_period to 888.888 before it reads the constraints.
if {![info exists core_period]} {
    set core_period 833.333
}

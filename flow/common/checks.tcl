set design $::env(DESIGN)
source flow/$design/setup.tcl

load_stage $::env(CHECK_STAGE)
set block [ord::get_db_block]
set failures {}

# TIMING CONSTRAINTS
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
puts $unconstrained

# The fast corner's Liberty lacks the slow one's arc groups on four XOR and XNOR cells, and the timer
# says so while it updates. Those lines are the only ones set aside.
set unconstrained [join [lsearch -all -inline -not -glob [split $unconstrained "\n"] {\[WARNING STA-1122\]*}] "\n"]
if {[regexp {There are ([0-9]+) unconstrained endpoints} $unconstrained -> count]} {
    lappend failures "$count unconstrained endpoints"
} elseif {[string trim $unconstrained] ne ""} {
    lappend failures "unread output of the endpoint check"
}

with_output_to_variable unclocked { check_setup -verbose -no_clock }
puts $unclocked
if {[string trim $unclocked] ne ""} {
    lappend failures "registers without a clock"
}

# MACROS
set macros {}
set die [$block getDieArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend failures "macro [$inst getName] is not placed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro [$inst getName] lies outside the die"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macros [$first getName] and [$second getName] overlap"
        }
    }
}
puts "macros: [llength $macros]"

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL" || ![[$iterm getNet] isSpecial]} {
            incr unconnected
            if {$unconnected <= 10} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {$unconnected} {
    lappend failures "$unconnected unconnected supply pins"
}
# Before detailed placement the cells stand off their rows, so only the grid itself is checked then.
set grid_stage {}
if {$::env(CHECK_STAGE) in {floorplan global}} {
    set grid_stage -floorplanning
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_stage} message]} {
        lappend failures "power grid of $net: $message"
    }
}

if {[llength $failures]} {
    puts "checks failed:"
    foreach failure $failures {
        puts "  $failure"
    }
    exit 1
}
puts "checks passed"

set design $::env(DESIGN)
source flow/$design/setup.tcl

set work $::env(ECO_WORK)
set demo $::env(ECO_DEMO_WORK)
file mkdir $demo

read_platform_lef
if {[info exists macro_lefs]} {
    foreach lef $macro_lefs {
        read_lef $lef
    }
}
read_def $work/patched.def
set block [ord::get_db_block]

# SHORT ON A PATCHED PIN
# A held net of its own gets an M1 strip along the left edge of the first spare input that the patch
# takes, so that the router can route the pin but must leave a marker against the strip.
set target ""
set file [open $work/patched_nets.txt]
foreach name [split [string trim [read $file]] \n] {
    foreach iterm [[$block findNet $name] getITerms] {
        if {[string match spare_* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
            set target $iterm
            break
        }
    }
    if {$target ne ""} break
}
close $file
if {$target eq ""} {
    error "route demo: no spare input among the patched nets"
}
set box [$target getBBox]
set net [odb::dbNet_create $block eco_demo_short]
$net setSigType SIGNAL
set special [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $special [[$block getTech] findLayer M1] [$box xMin] [expr {[$box yMin] + 27}] \
    [expr {[$box xMin] + 18}] [expr {[$box yMax] - 13}] NONE
$net setSpecial
puts "route demo: strip on [[$target getInst] getName]/[[$target getMTerm] getName]"

write_def $demo/patched.def
file copy -force $work/patched_nets.txt $demo/patched_nets.txt

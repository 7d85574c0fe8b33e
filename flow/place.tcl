source $::env(FLOW_DIR)/load.tcl
read_db $out/global_place.odb
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_DIR)/rc.tcl

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# SETUP REPAIR
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05

# The repair can string long rows of small buffers on one net and then fail on them. Such
# chains are removed and the paths repaired again by sizing alone.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *rebuffer* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal] && [string match *rebuffer* [[$iterm getInst] getName]]} {
            lappend chained [get_cells [$inst getName]]
        }
    }
}
puts "[llength $chained] chained repair buffers"
if {[llength $chained]} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0.05 -skip_buffering
}

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORT
set stage place
source $::env(FLOW_DIR)/report.tcl

write_db $out/place.odb
write_verilog $out/place.v

source $::env(FLOW_DIR)/corners.tcl
read_db $out/skew.odb

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, so the SDC is read again with the
# tree in place.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_DIR)/flow_limits.tcl
source $::env(FLOW_DIR)/rc.tcl
estimate_parasitics -placement

# SRAM INPUTS
# The SRAMs allow 0.595 ns edges on their inputs at slow, against 1 ns for the cells, and at
# run bc-7 a data input behind a long net reached 1.004 ns. Every switching input but the
# clock is driven by a buffer beside its pin, which setup repair may not remove or resize.
set sram_buffer [lindex [get_lib_cells */sg13g2_buf_2] 0]
set sram_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $sram_macros} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [string match *CLK [[$iterm getMTerm] getName]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [string match *tie* [[[$driver getInst] getMaster] getName]]} continue
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        set box [$iterm getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2e3}] [expr {([$box yMin] + [$box yMax]) / 2e3}]]
        set name [format "sram_input_%d" [llength $sram_buffers]]
        insert_buffer -buffer_cell $sram_buffer -load_pins [get_pins $pin_name] -location $location -buffer_name $name
        set buffer [[[$iterm getNet] getFirstOutput] getInst]
        $buffer setDoNotTouch 1
        lappend sram_buffers $buffer
    }
}
puts "[llength $sram_buffers] SRAM input buffers"
detailed_placement
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design -slew_margin 20 -cap_margin 50

# SETUP REPAIR
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.3 -skip_last_gasp

# REPAIR CHAINS
# At the top, this repair strung 37 rebuffer cells in a row on one interpolator path
# (u_dyn_interp/target_epoch, run top-8), which then set the worst slack at global route.
# There such chains are removed and the paths repaired again by sizing alone, as at
# placement. The cluster kept its chains until run bc-9, where 36 of them in a row on a
# divider path (u_engine/u_divide/phase to quotient, about 4 ns) set the signed-off setup
# miss of -0.216 ns; an ECO on the routed database cannot remove them (GRT-0703), so both
# levels remove them here.
set remove_chains [dict create beam_cluster 1 cpt_top 1]
if {[dict get $remove_chains $level]} {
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
        repair_timing -setup -setup_margin 0.3 -skip_last_gasp -skip_buffering
    }
}

# HOLD REPAIR
# Hold repair stops (RSZ-3009) on a net whose only load is held, so the SRAM input buffers
# are released first. Hold buffers then go ahead of them.
foreach buffer $sram_buffers {
    $buffer setDoNotTouch 0
}
# Offsets from the skew schedule have already moved the SRAM inputs, so only the rest
# is left to buffers. At the top, hold buffers that were allowed to cost setup went onto
# the interpolator's multiplier paths and left them 1.24 ns short, so there they must not.
set hold_options [dict create beam_cluster {-allow_setup_violations} cpt_top {}]
repair_timing -hold -hold_margin 0.03 {*}[dict get $hold_options $level] -max_buffer_percent 8

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORT
set stage repair
source $::env(FLOW_DIR)/report.tcl

write_db $out/repair.odb

set level $::env(LEVEL)
set out $::env(OUT)
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/$level.tcl
set_thread_count $::env(THREADS)

# ONE CORNER A SESSION
# With several corners loaded, every view would take the slow corner's clock-to-output.
set corner $::env(CORNER)
set sram_corner [string map {m40C m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach macro $sram_macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
foreach block $hard_blocks {
    read_liberty $::env(BUILD)/$block/abstract/${block}_$corner.lib
}
if {[info exists ::env(ODB)]} {
    read_db $::env(ODB)
} else {
    read_db $out/place.odb
}
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$out/abstract"}]
file mkdir $views

# PARASITICS
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(SPEF)]} {
    # A flat layout keeps slashes in its names, so sign-off writes | as the divider
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(SPEF)] 1]
    read_spef $::env(SPEF)
    sta::set_path_divider /
} elseif {$routed} {
    # The extraction rules are nominal, so capacitance is scaled by 1.12 at slow and 0.88
    # at fast, as sign-off does for its maximum and minimum RC corners.
    set capacitance_scale [dict get {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88} $corner]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    adjust_rc -res_factor 1.0 -cc_factor $capacitance_scale -gndc_factor $capacitance_scale
    set spef $views/${level}_$corner.spef
    write_spef $spef
    read_spef $spef
}

# CLOCKS
# Before the tree is built, register clock pins hang off the clock nets by the hundred,
# and such a database is timed with ideal clocks.
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
    foreach net [get_nets -of_objects $pin] {
        dict incr sinks [get_full_name $net]
    }
}
set widest [tcl::mathfunc::max 0 {*}[dict values $sinks]]
set tree_built [expr {$widest <= 32}]
puts "clock tree: [expr {$tree_built ? {built} : {not built}}], at most $widest register clock pins on a net"
if {$routed && !$tree_built} {
    error "$level is routed but has no clock tree"
}
set ::clock_tree_built $tree_built

# VIEW CONSTRAINTS
# A driving cell on a port would be folded into every arc of the view, so the SDC is read
# with TIMING_VIEW set and any set_driving_cell in it is skipped.
set ::env(TIMING_VIEW) 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FUNC)
rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# Estimates from placement take clock nets apart from signal nets, so they follow the SDC
if {!$routed && ![info exists ::env(SPEF)]} {
    source $::env(FLOW_DIR)/rc.tcl
    estimate_parasitics -placement
}

# VIEWS
set view $views/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $view

# Before the tree is built the clock is ideal, yet the view still carries the unbuffered
# clock net as its clock tree path (about 11 ns at slow), which the top then takes off
# every output arc. Such a view is written without the clock tree paths, one minimum and
# one maximum for each clock port.
if {!$tree_built} {
    set clock_ports {}
    foreach clock [all_clocks] {
        lappend clock_ports {*}[get_full_name [get_property $clock sources]]
    }
    set expected [expr {2 * [llength [lsort -unique $clock_ports]]}]
    set handle [open $view]
    set text [read $handle]
    close $handle
    set tree_path {\n\s+timing\(\) \{\s+timing_sense : positive_unate;\s+timing_type : (?:min|max)_clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\("[-0-9.]+"\);\s+\}\s+cell_fall\(scalar\) \{\s+values\("[-0-9.]+"\);\s+\}\s+\}}
    set removed [regsub -all $tree_path $text {} text]
    if {$removed != $expected || [string match *clock_tree_path* $text]} {
        error "expected $expected clock tree paths in $view, removed $removed"
    }
    set handle [open $view w]
    puts -nonewline $handle $text
    close $handle
}
if {$corner eq $corner_name} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}

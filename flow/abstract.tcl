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

# ANTENNA VALUES
# write_abstract_lef gives the pins no antenna values, so that at the next level up
# check_antennas and repair_antennas see no gate behind an input of the block and no driver
# behind an output. In top-14 the net into u_cluster1's smp_i[2] ran 409 um on Metal3 to the
# pin and joined its diode only on Metal4: the kit's stricter antenna deck read 782 at the
# cluster's port buffer, and the flow saw nothing. Each pin now carries the gate area of the
# cells that its net drives inside the block, and the diffusion area of the cells that drive
# it, summed from the cells' own LEF values. The wire inside the block, from the pin to those
# cells, is not carried.
proc lef_antenna_areas {files} {
    set areas [dict create]
    foreach file $files {
        set handle [open $file]
        set macro ""
        set pin ""
        while {[gets $handle line] >= 0} {
            set words [regexp -all -inline {\S+} $line]
            switch -- [lindex $words 0] {
                MACRO { set macro [lindex $words 1] }
                PIN { set pin [lindex $words 1] }
                ANTENNAGATEAREA - ANTENNADIFFAREA {
                    set kind [expr {[lindex $words 0] eq "ANTENNAGATEAREA" ? "gate" : "diff"}]
                    dict set areas "$macro $pin" $kind [expr {[area_of $areas "$macro $pin" $kind] + [lindex $words 1]}]
                }
            }
        }
        close $handle
    }
    return $areas
}

proc area_of {areas key kind} {
    return [expr {[dict exists $areas $key $kind] ? [dict get $areas $key $kind] : 0.0}]
}

proc add_antenna_areas {lef} {
    global kit cell_lef sram_macros hard_blocks
    set sources [list $cell_lef]
    foreach macro $sram_macros {
        lappend sources $kit/sg13g2_sram/lef/$macro.lef
    }
    foreach block $hard_blocks {
        lappend sources $::env(BUILD)/$block/abstract/$block.lef
    }
    set cell_areas [lef_antenna_areas $sources]

    # the pins' sums
    set pins [dict create]
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set gate 0.0
        set diff 0.0
        set net [$bterm getNet]
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                set key "[[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]"
                if {[$iterm isInputSignal]} {
                    set gate [expr {$gate + [area_of $cell_areas $key gate]}]
                }
                if {[$iterm isOutputSignal]} {
                    set diff [expr {$diff + [area_of $cell_areas $key diff]}]
                }
            }
        }
        dict set pins [$bterm getName] [list $gate $diff]
    }

    # into each PIN, ahead of its first PORT
    set handle [open $lef]
    set lines [split [read $handle] "\n"]
    close $handle
    set text {}
    set pin ""
    set gates 0
    set drivers 0
    foreach line $lines {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {$pin ne "" && [regexp {^\s*PORT\s*$} $line]} {
            if {[dict exists $pins $pin]} {
                lassign [dict get $pins $pin] gate diff
                if {$diff > 0} {
                    lappend text [format "    ANTENNADIFFAREA %.4f ;" $diff]
                    incr drivers
                }
                if {$gate > 0} {
                    lappend text "    ANTENNAMODEL OXIDE1 ;" [format "      ANTENNAGATEAREA %.4f ;" $gate]
                    incr gates
                }
                dict unset pins $pin
            }
            set pin ""
        }
        lappend text $line
    }
    if {[dict size $pins]} {
        error "$lef has no PORT for [join [dict keys $pins] {, }]"
    }
    if {$gates == 0 || $drivers == 0} {
        error "$lef: no gate area ($gates pins) or no diffusion area ($drivers pins) found"
    }
    set handle [open $lef w]
    puts -nonewline $handle [join $text "\n"]
    close $handle
    puts "antenna values: gate area on $gates pins, diffusion area on $drivers pins of $lef"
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
    add_antenna_areas $views/$level.lef
}

# SCAN CHAINS
# Each clock domain gets its share of the chains. Its flops are cut into vertical strips
# by x, one a chain, and ordered south to north and back within each strip.
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The domain of a flop is the clock mux or port at the root of its clock net, found
# through clock gates, buffers and inverters
proc clock_root {net} {
    for {set depth 0} {$depth < 20} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            set terms [$net getBTerms]
            return [expr {[llength $terms] ? [[lindex $terms 0] getName] : [$net getName]}]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_mux2* $master]} {
            return [$inst getName]
        }
        set input [expr {[string match sg13g2_slgcp* $master] ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
    }
    error "clock root of [$net getName] not found"
}

# A synchroniser's first stage takes its D from a port or another flop, or, in a reset
# synchroniser, from a tie cell
proc flop_input_driven_by_flop {inst} {
    set net [[$inst findITerm D] getNet]
    if {[llength [$net getBTerms]]} {
        return 1
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        return 0
    }
    set master [[$driver getInst] getMaster]
    return [expr {[$master isSequential] || [string match *tie* [$master getName]]}]
}

# A flop without a reset has its reset pin tied high
proc reset_tied {inst} {
    set net [[$inst findITerm RESET_B] getNet]
    if {$net eq "NULL"} {
        return 1
    }
    set driver [driver_of $net]
    return [expr {$driver ne "" && [string match *tie* [[[$driver getInst] getMaster] getName]]}]
}

proc port_index {name} {
    set index 0
    regexp {\[([0-9]+)\]} $name match index
    return $index
}

set domains {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] $inst
}

set free_inputs {}
set free_outputs {}
foreach term [lsort -command {apply {{a b} {expr {[port_index [$a getName]] - [port_index [$b getName]]}}}} [$block getBTerms]] {
    set net [$term getNet]
    if {[string match scan_in* [$term getName]] && [llength [$net getITerms]] == 0} {
        lappend free_inputs $term
    }
    if {[string match scan_out* [$term getName]]} {
        set driver [driver_of $net]
        if {$driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            lappend free_outputs $term
        }
    }
}
set planned 0
foreach {root count} $scan_domains {
    incr planned $count
}
if {[llength $free_inputs] < $planned || [llength $free_outputs] < $planned} {
    error "scan needs $planned free scan_in and scan_out ports, found [llength $free_inputs] and [llength $free_outputs]"
}
if {[lsort [dict keys $domains]] ne [lsort [dict keys $scan_domains]]} {
    error "flops sit in clock domains [dict keys $domains], the plan covers [dict keys $scan_domains]"
}

set enable [[$block findBTerm scan_en] getNet]
set chain 0
set chain_report {}
foreach {root count} $scan_domains {
    set flops [lsort -command {apply {{a b} {
        expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
    }}} [dict get $domains $root]]
    set size [expr {int(ceil([llength $flops] / double($count)))}]
    for {set strip 0} {$strip < $count} {incr strip} {
        set members [lrange $flops [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
        # Each chain runs along the longer side of its strip: south to north in the
        # cluster's tall strips, and west to east in the top's band, where an order by y
        # would cross the strip's full width at almost every link.
        set xs [lmap inst $members {lindex [$inst getLocation] 0}]
        set ys [lmap inst $members {lindex [$inst getLocation] 1}]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set ::scan_axis [expr {$width > $height ? 0 : 1}]
        set order [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
        set members [lsort $order -command {apply {{a b} {
            expr {[lindex [$a getLocation] $::scan_axis] - [lindex [$b getLocation] $::scan_axis]}
        }}} $members]

        # A chain never ends on the first stage of a synchroniser. Nor does it end on a flop
        # without a reset, so that scan_out stays low while the test-mode resets hold the
        # chain clear, as it does in the RTL.
        set last [expr {[llength $members] - 1}]
        while {$last > 0 && ([flop_input_driven_by_flop [lindex $members $last]] || [reset_tied [lindex $members $last]])} {
            incr last -1
        }
        set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

        set in_term [lindex $free_inputs $chain]
        set out_term [lindex $free_outputs $chain]
        set previous [$in_term getNet]
        foreach inst $members {
            [$inst findITerm SCE] connect $enable
            [$inst findITerm SCD] connect $previous
            set output [$inst findITerm Q]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_[$inst getName]"]
                $output connect $previous
            }
        }
        set tie_net [$out_term getNet]
        $out_term disconnect
        $out_term connect $previous
        set tie [driver_of $tie_net]
        if {$tie ne "" && [llength [$tie_net getITerms]] == 1} {
            odb::dbInst_destroy [$tie getInst]
        }
        if {[llength [$tie_net getITerms]] == 0} {
            odb::dbNet_destroy $tie_net
        }
        lappend chain_report [format "%-12s %-12s %-24s %d" [$in_term getName] [$out_term getName] $root [llength $members]]
        incr chain
    }
}
set handle [open $out/scan_chains.rpt w]
puts $handle [join $chain_report "\n"]
close $handle
puts [join $chain_report "\n"]

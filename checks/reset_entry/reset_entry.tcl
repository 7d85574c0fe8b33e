set check "RESET ENTRY"
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
source flow/kit.tcl
source flow/cpt_top.tcl
set faults {}

proc abort {message} {
    puts "$::check FAIL: $message"
    exit 1
}

# INPUTS
if {[info exists ::env(NETLIST)]} {
    set netlist $::env(NETLIST)
} elseif {[file exists $build/signoff/cpt_top/layout/final.v]} {
    set netlist $build/signoff/cpt_top/layout/final.v
} else {
    set netlist $build/cpt_top/final.v
}
set report [expr {[info exists ::env(CLUSTER_REPORT)] ? $::env(CLUSTER_REPORT) : "$build/signoff/beam_cluster/report.json"}]
if {![file readable $netlist]} {
    abort "netlist $netlist is missing"
}
puts "netlist: $netlist"
puts "cluster report: $report"

# CLUSTER RESULT
if {[catch {exec python3 checks/reset_entry/cluster_report.py $report} result]} {
    lappend faults "cannot judge $report: $result"
} elseif {[regexp {^pass (.*)$} $result -> cluster_result]} {
    puts "cluster: $cluster_result"
} else {
    lappend faults [regsub {^fail } $result ""]
}

# NETLIST
# The cluster and the SRAMs stay black boxes, because only the top's own cells can sit on
# the path. A black box's pins have no direction, so none of them is taken as a driver.
read_liberty $cell_lib
if {[catch {read_verilog $netlist} message]} {
    abort "cannot read $netlist: $message"
}
if {[catch {link_design cpt_top} message] || !$message} {
    abort "cannot link cpt_top in $netlist: $message"
}

# PATHS
# Walk from each cluster's rst_n back through single drivers. Buffers and delay cells pass,
# inverters pass in even numbers, and loads on the way (antenna diodes, other reset pins) are
# not on the path.
if {![llength $clusters]} {
    abort "flow/cpt_top.tcl names no cluster instance"
}
set lengths {}
set most_inverters 0
foreach instance $clusters {
    set cell [get_cells -quiet $instance]
    if {$cell eq ""} {
        lappend faults "$instance is missing"
        continue
    }
    if {[get_property $cell ref_name] ne "beam_cluster"} {
        lappend faults "$instance is a [get_property $cell ref_name], not a beam_cluster"
        continue
    }
    set pin [get_pins -quiet $instance/rst_n]
    if {$pin eq ""} {
        lappend faults "$instance has no rst_n pin"
        continue
    }
    set chain {}
    set inverters 0
    while {1} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL}} {
            lappend faults "[get_full_name $pin], on the way to $instance/rst_n, is unconnected"
            break
        }
        set net_name [get_full_name $net]
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
        set count [expr {[llength $drivers] + [llength $ports]}]
        if {$count != 1} {
            lappend faults "net $net_name on the way to $instance/rst_n has $count drivers"
            break
        }
        if {[llength $ports]} {
            set port [get_full_name $ports]
            if {$port ne "rst_core_n"} {
                lappend faults "$instance/rst_n comes from port $port, not rst_core_n"
            } elseif {$inverters % 2} {
                lappend faults "$instance/rst_n is rst_core_n through an odd number of inverters ($inverters)"
            } else {
                puts "$instance/rst_n: rst_core_n [join [lreverse $chain] { }]"
                lappend lengths [llength $chain]
                set most_inverters [expr {max($most_inverters, $inverters)}]
            }
            break
        }
        set driver [get_cells -of_objects $drivers]
        set driver_name [get_full_name $driver]
        set master [get_property $driver ref_name]
        set library_cell [get_property $driver liberty_cell]
        if {$library_cell in {"" NULL}} {
            lappend faults "$instance/rst_n is driven by $driver_name ($master), which has no Liberty cell"
            break
        }
        if {[get_property $library_cell is_inverter]} {
            incr inverters
        } elseif {![get_property $library_cell is_buffer]} {
            lappend faults "$instance/rst_n passes through $driver_name ($master), which is no buffer, delay cell or inverter"
            break
        }
        lappend chain "$driver_name ($master)"
        if {[llength $chain] > 100} {
            lappend faults "$instance/rst_n is fed through a loop at $driver_name"
            break
        }
        set pin [get_pins -of_objects $driver -filter "direction == input"]
    }
}

# RESULT
if {[llength $faults]} {
    set shown [join [lrange $faults 0 1] ", "]
    if {[llength $faults] > 2} {
        append shown ", and [expr {[llength $faults] - 2}] more"
    }
    puts "$check FAIL: $shown"
    exit 1
}
set lengths [lsort -integer $lengths]
puts "$check PASS: rst_core_n reaches rst_n of [llength $clusters] clusters through [lindex $lengths 0] to [lindex $lengths end] cells, none but buffers, delay cells and inverter pairs ($most_inverters inverters at most), and the cluster's $cluster_result"

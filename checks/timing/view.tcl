foreach name {LEVEL CORNER} {
    if {![info exists ::env($name)]} {
        puts "$check FAIL: $name is not set"
        exit 1
    }
}
set level $::env(LEVEL)
if {$level ni {beam_cluster cpt_top}} {
    puts "$check FAIL: LEVEL must be beam_cluster or cpt_top, not $level"
    exit 1
}
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "$build/checks_timing"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set source_kind [expr {[info exists ::env(SOURCE)] ? $::env(SOURCE) : "signoff"}]
source flow/kit.tcl
source flow/$level.tcl
if {![info exists clusters]} {
    set clusters {}
}
file mkdir $out_dir

proc abort {message} {
    puts "$::check FAIL: $message"
    exit 1
}

proc need {path what} {
    if {![file readable $path]} {
        abort "$what $path is missing"
    }
}

# CORNER
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
if {![dict exists $corner_names $::env(CORNER)]} {
    abort "CORNER must be slow or fast, not $::env(CORNER)"
}
set corner [dict get $corner_names $::env(CORNER)]
set sram_corner [string map {m40C m55C} $corner]
if {[info exists ::env(THREADS)]} {
    sta::set_thread_count $::env(THREADS)
}
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level.$mode.sdc"}]
need $sdc "constraints"

# A database holds only its own level's SRAMs, and the flat top every kind
set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib]
foreach macro [expr {[info exists ::env(ODB)] ? $sram_macros : $kit_srams}] {
    lappend libraries $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}

# PARASITICS
# The SPEF is read again after the SDC, because a load that the SDC sets after the first
# read is timed wrongly until then.
proc read_parasitics {} {
    foreach {path file} $::spef_files {
        if {[catch {exec grep -m1 {^\*DIVIDER} $file} line]} {
            abort "$file has no *DIVIDER line"
        }
        set divider [lindex $line 1]
        if {$divider ne "/"} {
            # Names with '/' inside are escaped in a copy (checks/timing/spef_divider.py)
            set copy $::out_dir/[lindex [file split $file] end-2]_[file tail $file]
            if {![file exists $copy] || [file mtime $copy] < [file mtime $file]} {
                if {[catch {exec python3 checks/timing/spef_divider.py $file $copy} message]} {
                    abort "cannot convert $file: $message"
                }
            }
            set file $copy
            set divider /
        }
        sta::set_path_divider $divider
        if {$path eq ""} {
            set failed [catch {read_spef $file} message]
        } else {
            set failed [catch {read_spef -path $path $file} message]
        }
        sta::set_path_divider /
        if {$failed} {
            abort "cannot read $file: $message"
        }
    }
    if {[llength $::spef_files]} {
        check_annotation
    }
}

# ANNOTATION
# A SPEF whose names miss the netlist's is read with warnings only, and the nets it misses
# are then timed without wires. Read from its database, the routed cluster of run bc-7
# leaves 1,166 drivers without parasitics (nets with no wire) and none partly; read from
# its netlist, 53,152 and 3,914. In the flat top a net that enters a cluster takes its two
# halves from two SPEFs and reads as partly annotated, so up to one such driver per cluster
# pin is allowed there (411 of 444 pins, run top-9). More partly annotated drivers, or
# unannotated drivers over 5% of the nets, fail the check.
proc check_annotation {} {
    set report ""
    sta::with_output_to_variable report { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated] ||
        ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
        abort "cannot read the parasitic annotation report: $report"
    }
    set nets [llength [get_nets -hierarchical *]]
    set boundary 0
    foreach instance $::clusters {
        if {$::level eq "cpt_top"} {
            incr boundary [llength [get_pins -quiet $instance/*]]
        }
    }
    puts "parasitics: $unannotated of $nets nets' drivers unannotated, $partial partly ($boundary cluster pins)"
    if {$partial > $boundary || $unannotated > 0.05 * $nets} {
        abort "the SPEF misses the netlist: $unannotated drivers unannotated and $partial partly, of $nets nets"
    }
}

proc read_constraints {} {
    set ::clock_tree_built 1
    if {[catch {uplevel #0 [list read_sdc $::sdc]} message]} {
        abort "cannot read $::sdc: $message"
    }
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    set ::sta_recovery_removal_checks_enabled 1
}

set spef_files {}
if {[info exists ::env(ODB)]} {
    # DATABASE OF ONE LEVEL
    # Stages before sign-off are read from their database in openroad, with parasitics
    # estimated from placement unless a SPEF is named.
    need $::env(ODB) "database"
    foreach block $hard_blocks {
        lappend libraries $build/$block/abstract/${block}_$corner.lib
    }
    foreach library $libraries {
        need $library "Liberty"
        read_liberty $library
    }
    if {[catch {read_db $::env(ODB)} message]} {
        abort "cannot read $::env(ODB): $message"
    }
    if {[info exists ::env(SPEF)]} {
        need $::env(SPEF) "parasitics"
        set spef_files [list "" $::env(SPEF)]
        read_parasitics
        read_constraints
        read_parasitics
    } else {
        read_constraints
        source flow/rc.tcl
        estimate_parasitics -placement
        puts "note: parasitics estimated from placement of $::env(ODB)"
    }
    set view "$level database $::env(ODB)"
} else {
    # NETLISTS
    # The cluster is timed alone and the top flat, with the cluster's netlist linked under
    # each of its instances.
    set parts [expr {$level eq "cpt_top" ? {cpt_top beam_cluster} : {beam_cluster}}]
    set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "$build/signoff"}]
    foreach part $parts {
        set spef($part) ""
        if {[info exists ::env(NETLIST_$part)]} {
            # A test case's own netlist, which no SPEF matches
            set netlist($part) $::env(NETLIST_$part)
        } elseif {$source_kind eq "signoff"} {
            set netlist($part) $signoff_dir/$part/layout/final.v
            set spef($part) $signoff_dir/$part/parasitics/$corner.spef
            if {![file readable $netlist($part)] || ![file readable $spef($part)]} {
                abort "no sign-off outputs for $part ($netlist($part), $spef($part)): run signoff run signoff/$part.toml first"
            }
            set database $build/$part/final.odb
            if {[file exists $database] && [file mtime $database] > [file mtime $spef($part)]} {
                abort "$spef($part) is older than $database: run signoff run signoff/$part.toml again"
            }
        } elseif {$source_kind eq "flow"} {
            set netlist($part) $build/$part/final.v
        } else {
            abort "SOURCE must be signoff or flow, not $source_kind"
        }
        need $netlist($part) "netlist"
        if {$spef($part) eq ""} {
            puts "note: $part has no SPEF, so its wires are not counted"
        }
    }
    foreach library $libraries {
        need $library "Liberty"
        read_liberty $library
    }
    foreach part $parts {
        if {[catch {read_verilog $netlist($part)} message]} {
            abort "cannot read $netlist($part): $message"
        }
    }
    if {[catch {link_design $level} message]} {
        abort "cannot link $level: $message"
    }
    if {$level eq "cpt_top"} {
        foreach instance $clusters {
            set cell [get_cells -quiet $instance]
            if {$cell eq "" || ![get_property $cell is_hierarchical]} {
                abort "$instance is not linked to the cluster netlist"
            }
            if {$spef(beam_cluster) ne ""} {
                lappend spef_files $instance $spef(beam_cluster)
            }
        }
        if {$spef(cpt_top) ne ""} {
            lappend spef_files "" $spef(cpt_top)
        }
    } elseif {$spef(beam_cluster) ne ""} {
        lappend spef_files "" $spef(beam_cluster)
    }
    read_parasitics
    read_constraints
    read_parasitics
    set view [expr {$level eq "cpt_top" ? "flat cpt_top" : "beam_cluster"}]
}
puts "$check: $view, $mode mode, $corner, $sdc"

# CLOCK ARRIVALS
# A register's clock arrival is the midpoint of its early and late rising arrivals, as for
# the sign-off convention of mean clock arrival.
proc clock_sinks {clock} {
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        foreach found [get_property $pin clocks] {
            if {[get_name $found] eq $clock} {
                set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
                dict set sinks [string map {\\ {}} [get_full_name $pin]] $arrival
                break
            }
        }
    }
    return $sinks
}

proc statistics {values} {
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $sorted {
        set sum [expr {$sum + $value}]
    }
    return [list [lindex $sorted 0] [lindex $sorted end] [expr {$sum / [llength $sorted]}]]
}

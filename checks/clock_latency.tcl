set level $::env(LEVEL)
set corner $::env(CORNER)
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/$level.tcl

proc fail {message} {
    puts "CLOCK LATENCY FAILED: $message"
    exit 1
}

if {![file exists $::env(ODB)]} {
    fail "$::env(ODB) not found"
}

# ONE CORNER
set sram_corner [string map {m40C m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach macro $sram_macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
foreach block $hard_blocks {
    read_liberty $::env(BUILD)/$block/abstract/${block}_$corner.lib
}
read_db $::env(ODB)

# CLOCK TREE
# Without a tree the clock nets reach registers by the hundred, and a propagated latency
# through them means nothing.
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
    foreach net [get_nets -of_objects $pin] {
        dict incr sinks [get_full_name $net]
    }
}
set widest [tcl::mathfunc::max 0 {*}[dict values $sinks]]
if {$widest > 32} {
    fail "no clock tree in $::env(ODB): one net reaches $widest register clock pins"
}

# PARASITICS
# A routed database is measured with its extracted SPEF. Before routing, wires are
# estimated from placement once the SDC has named the clocks.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne ""} {
    if {![file exists $spef]} {
        fail "$spef not found"
    }
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    read_spef $spef
    sta::set_path_divider /
    puts "parasitics: $spef"
} elseif {$routed} {
    fail "$::env(ODB) is routed and needs its SPEF"
}

# MEAN LATENCY
# Each clock's mean is the one that its port budgets count from: the active edge at the
# level's own registers, SRAMs and hardened blocks left out.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
read_sdc $::env(SDC_FUNC)
if {$spef eq ""} {
    source $::env(FLOW_DIR)/rc.tcl
    estimate_parasitics -placement
    puts "parasitics: estimated from placement"
}
foreach clock [lsort [lmap object [all_clocks] {get_full_name $object}]] {
    set mean [mean_clock_arrival $clock]
    if {$mean <= 0.0} {
        fail "$clock has no propagated latency at the registers of $level"
    }
    puts [format "FIGURE %s %s_mean_latency_ns %s %.3f" $level $clock $corner $mean]
}
puts "CLOCK LATENCY PASSED"

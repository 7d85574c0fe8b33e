source $::env(FLOW_DIR)/load.tcl
read_db $out/place.odb
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_DIR)/rc.tcl

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree as well, so leaf clusters hold eight sinks.
# With the 16-drive buffer in the list the builder made every tree buffer of it (2,653,
# 119,000 um2).
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -macro_clustering_size 8 -repair_clock_nets
set_propagated_clock [all_clocks]

# CLOCK FANOUT
# The tree builder leaves up to 16 loads on the first buffer of some gated trees, where
# the kit allows 8. Their loads are split by position under added buffers.
set block [ord::get_db_block]
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] <= 8} continue
    set groups [expr {int(ceil([llength $loads] / 8.0))}]
    set ordered [lsort -command {apply {{a b} {
        expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
    }}} $loads]
    set size [expr {int(ceil([llength $ordered] / double($groups)))}]
    for {set first 0} {$first < [llength $ordered]} {incr first $size} {
        set group [lrange $ordered $first [expr {$first + $size - 1}]]
        set pins {}
        set x 0
        set y 0
        foreach iterm $group {
            lappend pins [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
            lassign [[$iterm getInst] getLocation] load_x load_y
            incr x $load_x
            incr y $load_y
        }
        incr split
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -load_pins $pins \
            -location [list [expr {$x / [llength $group] / 1000.0}] [expr {$y / [llength $group] / 1000.0}]] \
            -buffer_name clock_split_$split -net_name clock_split_net_$split
    }
}
puts "$split clock buffers added to keep 8 loads a net"

# LEGALISE
detailed_placement
check_placement -verbose
global_connect

# REPORT
set stage cts
report_clock_skew -digits 3 > $out/cts.skew.rpt
report_clock_latency -digits 3 > $out/cts.latency.rpt
source $::env(FLOW_DIR)/report.tcl

write_db $out/cts.odb

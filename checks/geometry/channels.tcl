if {[catch {read_db $::env(ODB)} message]} {
    puts "CHANNEL CHECK FAILED\n$message"
    exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit 20.0                            ;# um, plain channel between clusters
set failures {}

# CLUSTERS FROM WEST TO EAST
set clusters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "beam_cluster"} continue
    if {![$inst isPlaced]} {
        lappend failures "[$inst getName] is not placed"
        continue
    }
    set box [$inst getBBox]
    lappend clusters [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set clusters [lsort -integer -index 1 $clusters]
if {[llength $clusters] != 4} {
    lappend failures "[llength $clusters] placed clusters, the design has four"
}

# CHANNELS
# Each gap is measured between the placement boxes of neighbours in the row
set widest ""
for {set index 1} {$index < [llength $clusters]} {incr index} {
    lassign [lindex $clusters [expr {$index - 1}]] west_name west_left west_bottom west_right west_top
    lassign [lindex $clusters $index] east_name east_left east_bottom east_right east_top
    set gap [expr {($east_left - $west_right) / double($dbu)}]
    puts [format "channel %s to %s: %.2f um" $west_name $east_name $gap]
    if {$east_bottom >= $west_top || $west_bottom >= $east_top} {
        lappend failures "$west_name and $east_name do not stand side by side"
    }
    if {$gap < 0} {
        lappend failures [format "%s overlaps %s by %.2f um" $east_name $west_name [expr {-$gap}]]
    } elseif {$gap > $limit} {
        lappend failures [format "channel %s to %s is %.2f um, over %.1f um" $west_name $east_name $gap $limit]
    }
    if {$widest eq "" || $gap > $widest} {
        set widest $gap
    }
}
if {$widest ne ""} {
    puts [format "widest channel %.2f um against %.1f um" $widest $limit]
}

if {[llength $failures]} {
    puts "CHANNEL CHECK FAILED"
    puts [join $failures "\n"]
    exit 1
}
puts "CHANNEL CHECK PASSED"

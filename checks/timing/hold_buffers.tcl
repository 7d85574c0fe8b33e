set check "HOLD BUFFERS"
set budget 0.08
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : ""}]
if {![file readable $database]} {
    puts "$check FAIL: database $database is missing"
    exit 1
}
if {[catch {read_db $database} message]} {
    puts "$check FAIL: cannot read $database: $message"
    exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREAS
# Hold repair (repair_timing -hold) names its buffers hold followed by a number. Macros,
# hardened blocks, fill, decap, taps and antenna diodes are no standard-cell logic.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters {}
set other_delays {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock] || $type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* $type]} continue
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        dict incr hold_masters [$master getName]
    } elseif {[string match *dlygate* [$master getName]]} {
        # The clock tree and skew stages also place delay cells, under their own names
        set leaf [lindex [split [$inst getName] /] end]
        if {![regexp {^[A-Za-z]+(_[A-Za-z]+)*} $leaf prefix]} {
            set prefix $leaf
        }
        dict incr other_delays "$prefix [$master getName]"
    }
}
if {$cell_area == 0} {
    puts "$check FAIL: $database has no standard cells"
    exit 1
}

set share [expr {$hold_area / $cell_area}]
puts [format "%d hold buffers (%s), %.1f um2 of %.1f um2 of standard cells" \
    $hold_count [join [lmap {name count} [lsort -stride 2 -index 0 $hold_masters] {string cat $count " " $name}] ", "] $hold_area $cell_area]
set others [lmap {name count} [lsort -stride 2 -index 0 $other_delays] {string cat $count " " $name}]
puts "other delay cells, not counted: [expr {[llength $others] ? [join $others {, }] : {none}}]"
if {$share >= $budget} {
    puts [format "%s FAIL: %.2f%% of standard-cell area, budget under %.0f%% (%s)" $check [expr {100 * $share}] [expr {100 * $budget}] $database]
    exit 1
}
puts [format "%s PASS: %.2f%% of standard-cell area, budget under %.0f%% (%s)" $check [expr {100 * $share}] [expr {100 * $budget}] $database]

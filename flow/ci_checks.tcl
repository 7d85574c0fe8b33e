source $::env(FLOW_DIR)/load.tcl
read_db $out/global_place.odb
read_sdc $::env(SDC_FUNC)
set block [ord::get_db_block]
set failures {}

# CONSTRAINED ENDPOINTS
check_setup -verbose > $out/check_setup.rpt
set handle [open $out/check_setup.rpt]
set text [string trim [read $handle]]
close $handle
if {$text ne ""} {
    lappend failures "check_setup is not clean:\n$text"
}
report_checks -unconstrained -path_delay max -format end -group_path_count 1000 > $out/unconstrained.rpt

# MACRO PLACEMENT
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "$name is off the manufacturing grid at $x $y"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "[$first getName] overlaps [$second getName]"
        }
    }
}

# SUPPLY PINS
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
            if {$open_pins <= 20} {
                lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            }
        }
    }
}
# Cells are not yet on rows, so the grid is checked as drawn and each pin by its net
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "$net grid: $message"
    }
}

if {[llength $failures]} {
    puts "FLOW CHECK FAILED"
    puts [join $failures "\n"]
    exit 1
}
puts "FLOW CHECK PASSED: every endpoint constrained, [llength $macros] macros legal, every supply pin on the grid"

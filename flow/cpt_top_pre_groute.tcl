# DIODES AT THE CLUSTER PINS
# Sourced by the global route stage at the top, before global routing.
# The cluster's abstract gives each pin the gate or diffusion area of the cells behind it,
# but not the wire inside the block from the pin to those cells. A diode is placed beside
# each cluster input and beside each gate that a cluster output drives, and the placer
# legalises them next to their pins; check_antennas and repair_antennas then judge the
# routed nets with the abstract's areas.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode eq "NULL"} {
    error "sg13g2_antennanp is not in the libraries"
}
set diode_pin [lindex [lmap mterm [$diode getMTerms] {
    expr {[$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]}
}] 0]

proc place_diode {block diode diode_pin net x y} {
    set name "cluster_diode_$::cluster_diodes"
    set inst [odb::dbInst_create $block $diode $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm $diode_pin] connect $net
    incr ::cluster_diodes
}

set ::cluster_diodes 0
set at_inputs 0
set at_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $hard_blocks} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} {
            # beside the cluster's input pin
            set box [$iterm getBBox]
            place_diode $block $diode $diode_pin $net [$box xMin] [$box yMax]
            incr at_inputs
        } elseif {[$iterm isOutputSignal]} {
            # beside each standard cell that the output drives
            foreach sink [$net getITerms] {
                set sink_inst [$sink getInst]
                if {![$sink isInputSignal] || [[$sink_inst getMaster] isBlock]} continue
                set location [$sink_inst getLocation]
                place_diode $block $diode $diode_pin $net [lindex $location 0] [lindex $location 1]
                incr at_gates
            }
        }
    }
}
puts "cluster diodes: $at_inputs at cluster inputs, $at_gates at gates driven by clusters"
if {$::cluster_diodes == 0} {
    error "no cluster pin found for diodes"
}
detailed_placement
check_placement -verbose
global_connect

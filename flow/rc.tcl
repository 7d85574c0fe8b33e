# PARASITIC ESTIMATES
# Fitted by flow/rc_fit.py to sign-off's slow-corner extraction (the kit's rules, capacitance
# x1.12) of each level's last routed layout: the cluster to run bc-7 and the top to run top-9.
# Resistance a micron follows the technology LEF's sheet figures within 12%, and a via cut is
# 18 ohm against the LEF's 20. The platform's figures had read Metal5 capacitance at 42% of this.
# Metal1 and the top vias carry too little wire for a fit and take the technology LEF's values.
set wire_fit [dict create \
    beam_cluster {
        Metal2 {5.74946E-04 1.76110E-04}
        Metal3 {4.73285E-04 1.75753E-04}
        Metal4 {4.55880E-04 1.83918E-04}
        Metal5 {4.68984E-04 2.03654E-04}
        TopMetal1 {1.28049E-05 2.03654E-04}
        via 1.83083E-02
        signal {1.44766E-03 1.87176E-04}
    } \
    cpt_top {
        Metal2 {5.21356E-04 1.96027E-04}
        Metal3 {4.42146E-04 2.05408E-04}
        Metal4 {4.99799E-04 1.74537E-04}
        Metal5 {4.45326E-04 2.44465E-04}
        TopMetal1 {1.28049E-05 2.44465E-04}
        via 1.87102E-02
        signal {1.09743E-03 2.24915E-04}
    }]
set fit [dict get $wire_fit $level]

# The fast corner's extraction takes capacitance x0.88, so its wires get 0.88 / 1.12 of the fit
set rc_corners [expr {[llength [sta::scenes]] > 1 ? {slow 1.0 fast 0.785714} : {{} 1.0}}]
foreach {rc_corner scale} $rc_corners {
    set corner_args [expr {$rc_corner eq "" ? {} : [list -corner $rc_corner]}]
    set_layer_rc {*}$corner_args -layer Metal1 -resistance 8.4375E-04 -capacitance [expr {[lindex [dict get $fit Metal2] 1] * $scale}]
    foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
        lassign [dict get $fit $layer] resistance capacitance
        set_layer_rc {*}$corner_args -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    foreach via {Via1 Via2 Via3 Via4} {
        set_layer_rc {*}$corner_args -via $via -resistance [dict get $fit via]
    }
    set_layer_rc {*}$corner_args -via TopVia1 -resistance 4.0E-3
    set_layer_rc {*}$corner_args -via TopVia2 -resistance 2.2E-3
    lassign [dict get $fit signal] resistance capacitance
    set_wire_rc {*}$corner_args -signal -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    set_wire_rc {*}$corner_args -clock -resistance $resistance -capacitance [expr {$capacitance * $scale}]
}

set_routing_layers -signal $min_layer-$max_layer

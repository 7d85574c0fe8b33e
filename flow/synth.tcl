yosys -import

set level $::env(LEVEL)
set out $::env(OUT)
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/$level.tcl

# KIT CELLS AND MACROS AS BLACK BOXES
read_liberty -lib $cell_lib
foreach macro $kit_srams {
    read_liberty -lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# ELABORATE
set slang_args [list --top $level --keep-hierarchy]
foreach module $hard_blocks {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $level

# GENERIC SYNTHESIS
synth -top $level -run :fine
synth -top $level -run fine:check

# Assertions and prints are for simulation only
chformal -remove
delete {t:$print}

# Register cells take the name of the register they hold, which the equivalence proofs
# and the timing reports rely on.
splitnets
yosys rename -wire t:*DFF*
opt -purge

# FLATTENING
# Modules without registers (adders, wipe-off trees, replica tables) are merged into the
# module that holds the registers around them, so that ABC maps each register-to-register
# path whole and constants cross the old boundaries. Modules with registers, kit cells or
# macros are kept, and so are their parents, since the flow, the constraints and the
# equivalence proofs find instances by hierarchical name (u_history/u_macro,
# u_bank_gate/u_gate, the synchronisers under gray_sync).
set kept [list =t:*DFF* %m =t:sg13g2_* %m]
foreach macro [concat $kit_srams $hard_blocks] {
    lappend kept =t:$macro %m
}
if {[info exists keep_modules]} {
    foreach module $keep_modules {
        lappend kept $module
    }
}
setattr -mod -set keep_hierarchy 1 {*}$kept
for {set depth 0} {$depth < 8} {incr depth} {   ;# deeper than either level's hierarchy
    setattr -mod -set keep_hierarchy 1 =A:keep_hierarchy %C %m
}
flatten
opt_clean

# MAPPING
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
abc -script $::env(FLOW_DIR)/abc.script -liberty $cell_lib {*}$dont_use_args -constr $constraints -D [expr {round($period_ns * 1000)}]

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X

# REPORTS AND NETLIST
tee -o $out/synth_check.rpt check
tee -o $out/synth_stat.rpt stat -liberty $cell_lib
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

# Hard blocks keep the RTL's parameter values on their instances, which the netlist
# readers of the back end refuse, so they are dropped from the written netlist.
if {[llength $hard_blocks]} {
    set handle [open $out/synth.v]
    set netlist [read $handle]
    close $handle
    foreach module $hard_blocks {
        regsub -all "\n(\\s*$module) #\\(\[^;\]*?\\) " $netlist "\n\\1 " netlist
    }
    set handle [open $out/synth.v w]
    puts -nonewline $handle $netlist
    close $handle
}

# AREA FOR THE FLOORPLAN
# Buffers are left out because the floorplan removes the ones that ABC adds, and every
# flop is counted at the size of its scan twin, since scan replacement comes before placement.
set handle [open $cell_lib]
set text [read $handle]
close $handle
set cell_area {}
foreach {match name area} [regexp -all -inline {cell ?\(\"?(\w+)\"?\) ?\{\s*area : ([0-9.]+)} $text] {
    dict set cell_area $name $area
}
set macro_area 0.0
foreach macro $sram_macros {
    set handle [open $kit/sg13g2_sram/lef/$macro.lef]
    regexp {SIZE ([0-9.]+) BY ([0-9.]+)} [read $handle] match width height
    close $handle
    set macro_size($macro) [expr {$width * $height}]
}

design -save mapped
flatten
set counts [dict get [tee -q -s result.json stat -json] design num_cells_by_type]
design -load mapped

set area 0.0
set flops 0
set cells 0
foreach {type count} $counts {
    if {[info exists macro_size($type)]} {
        set macro_area [expr {$macro_area + $count * $macro_size($type)}]
        continue
    }
    if {![dict exists $cell_area $type] || [string match sg13g2_buf_* $type]} continue
    set twin $type
    if {[regexp {^sg13g2_(dfrbpq?_[12])$} $type match base]} {
        set twin sg13g2_s$base
        incr flops $count
    }
    set area [expr {$area + $count * [dict get $cell_area $twin]}]
    incr cells $count
}
set handle [open $out/synth_area.txt w]
puts $handle [list cell_area $area macro_area $macro_area cells $cells flops $flops]
close $handle

set level $::env(LEVEL)
set out $::env(OUT)
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/$level.tcl
set_thread_count $::env(THREADS)

# ONE CORNER A SESSION
# With several corners loaded, every view would take the slow corner's clock-to-output.
set corner $::env(CORNER)
set sram_corner [string map {m40C m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach macro $sram_macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
read_db $out/place.odb
set ::env(TIMING_VIEW) 1
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_DIR)/rc.tcl
estimate_parasitics -placement

# VIEWS
file mkdir $out/abstract
set view $out/abstract/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $view

# Before the tree is built the clock is ideal, yet the view still carries the unbuffered
# clock net as its clock tree path (about 11 ns at slow), which the top then takes off
# every output arc. Such a view is written without the clock tree path.
if {![get_property [get_clocks clk_core] is_propagated]} {
    set handle [open $view]
    set text [read $handle]
    close $handle
    set tree_path {\n\s+timing\(\) \{\s+timing_sense : positive_unate;\s+timing_type : (?:min|max)_clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\("[-0-9.]+"\);\s+\}\s+cell_fall\(scalar\) \{\s+values\("[-0-9.]+"\);\s+\}\s+\}}
    set removed [regsub -all $tree_path $text {} text]
    if {$removed != 2 || [string match *clock_tree_path* $text]} {
        error "expected one min and one max clock tree path in $view, removed $removed"
    }
    set handle [open $view w]
    puts -nonewline $handle $text
    close $handle
}
if {$corner eq $corner_name} {
    write_abstract_lef -bloat_occupied_layers $out/abstract/$level.lef
}

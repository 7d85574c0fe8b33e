set level $::env(LEVEL)
set mode $::env(MODE)
set views $::env(VIEWS)
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/$level.tcl
set_thread_count $::env(THREADS)

# SLOW CORNER
read_liberty $cell_lib
foreach macro $sram_macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$corner_name.lib
}
foreach block $hard_blocks {
    read_liberty $::env(BUILD)/$block/abstract/${block}_$corner_name.lib
}
read_db $::env(ODB)

# The SDC places port budgets at the mean clock arrival, which needs the tree's parasitics
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /

# NETLISTS
# They are the same in every mode and are written with the functional one. The logical
# netlist leaves out cells without signal pins (fill, decap), the power-aware one keeps them.
if {$mode eq "func"} {
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set signal_pins 0
            foreach pin [$master getMTerms] {
                if {[$pin getSigType] in {SIGNAL CLOCK}} {
                    incr signal_pins
                }
            }
            if {!$signal_pins} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $views/$level.v
    write_verilog -include_pwr_gnd $views/$level.pwr.v
}

# CONSTRAINTS
# The committed SDC is read as sign-off reads it, after the tree. The copy written here
# names each budget's reference register and no longer sources the sign-off procedures.
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp $views/$level.$mode.sdc

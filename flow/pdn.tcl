source $::env(FLOW_DIR)/load.tcl
read_db $out/scan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
source $::env(FLOW_DIR)/${level}_pdn.tcl
write_db $out/pdn.odb

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

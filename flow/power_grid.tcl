source [file join [file dirname [info script]] common.tcl]

load_stage floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# MACRO GRID
# The SRAM supply pins run upright on Metal4, so Metal5 stripes cross each
# macro and carry its supplies up to the straps.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE
add_pdn_stripe -grid macros -layer $macro_strap_layer -width $macro_strap_width \
  -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid macros -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid macros -layers [list $macro_strap_layer $strap_layer]

pdngen
check_supplies
save_stage power_grid

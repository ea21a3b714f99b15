source flow/settings.tcl
set_thread_count $threads

read_liberty $cell_lib
foreach lib $macro_libs {
  read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}

# Masters that a derivative adds to the settings' list
if {[info exists ::env(EXTRA_MACROS)]} {
  foreach macro $::env(EXTRA_MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$corner.lib
    read_lef $kit/sg13g2_sram/lef/$macro.lef
  }
}

set_dont_use $dont_use
set_tie_cells -per_port

# Registers keep their names and polarity, so that the equivalence check and
# the scan swap can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Defines of a derivative
set define_options {}
if {[info exists ::env(RTL_DEFINES)]} {
  foreach name $::env(RTL_DEFINES) {
    lappend define_options -define $name
  }
}
read_rtl -top $design -parameter CT_ENTRIES=$ct_entries {*}$define_options {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(FLOW_FUNC_SDC)

set results $::env(FLOW_RESULTS)
synthesize -stages $results/stages
report_results
report_cell_usage > $::env(FLOW_REPORTS)/synth_cells.rpt
write_netlist $results/clenc.v

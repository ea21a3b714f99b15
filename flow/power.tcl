source [file join [file dirname [info script]] common.tcl]

# TYPICAL VIEWS
# The sign-off reports power at the typical corner, so the estimate does too.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $macro_masters {
  read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}

set stage $::env(POWER_STAGE)
read_db $results/$stage.odb
read_constraints
if {$stage ne "detail_place"} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# WORKLOAD ACTIVITY
# The activity is that of the workload run on this stage's own netlist, so
# every net of the database, the clock tree included, has its toggles.
read_vcd -scope clenc_tb/dut $::env(POWER_VCD)
report_power > $reports/power_$stage.rpt
report_power

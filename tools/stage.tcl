set stage [file rootname [file tail $::env(STAGE_SCRIPT)]]

# END CHECKS
# Slack is left out until the clock tree is built and timing is repaired.
set stage_checks {
  floorplan    {clocked timed}
  power_grid   {clocked timed power_grid}
  scan_swap    {clocked timed power_grid}
  global_place {clocked timed}
  spares       {clocked timed}
  scan_stitch  {clocked timed}
  detail_place {clocked timed power_grid placement}
}
check_run [dict get $stage_checks $stage]

source $::env(STAGE_SCRIPT)

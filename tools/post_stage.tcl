# The run's verdict rests on these end checks of the router, besides the
# stage script's own. Slack is judged from the stage reports.
set stage [file rootname [file tail $::env(STAGE_SCRIPT)]]
set stage_checks {
  cts          {clocked timed power_grid placement}
  global_route {clocked timed power_grid placement}
  detail_route {clocked timed power_grid placement routed route_violations antennas}
  finish       {clocked timed power_grid placement routed route_violations antennas}
}

# With two corners loaded, the end checks time the first (slow), which the
# timer reports as STA-1556. The detailed router reports the density, current
# and preferred enclosure rules of the technology LEF, which it does not
# route by, as DRT-9890: density comes with fill and the kit's decks, and the
# rest is not judged at sign-off.
check_run -allow {STA-1556 DRT-9890} [dict get $stage_checks $stage]
source $::env(STAGE_SCRIPT)

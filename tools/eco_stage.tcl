set stage [file rootname [file tail $::env(STAGE_SCRIPT)]]

# END CHECKS
# The edit ends before any routing, the router's session on held wiring
# has no constraints, and the final session ends on the end checks of a
# routed layout, as the stages from the clock tree on do. STA-1556 and
# DRT-9890 are allowed as there. STA-3192 tells that a base net with read
# parasitics has a new pin; the edit reads the base's slack first.
set stage_checks {
  eco       {clocked timed placement}
  eco_route {route_violations antennas}
  eco_final {clocked timed power_grid placement routed route_violations antennas}
}
check_run -allow {STA-1556 DRT-9890 STA-3192} [dict get $stage_checks $stage]
source $::env(STAGE_SCRIPT)

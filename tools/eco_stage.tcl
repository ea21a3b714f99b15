# The ECO stage ends on the end checks of a routed layout, as the stages
# from the clock tree on do. STA-1556 and DRT-9890 are allowed as there.
# DPL-0037 asks for remove_fillers ahead of legalization, but the stage
# keeps the fill outside the labeler's region on purpose, so that the
# legalizer moves nothing else. STA-3192 tells that a base net with read
# parasitics has a new pin, which the stage times on estimates until the
# layout is extracted again.
check_run -allow {STA-1556 DRT-9890 DPL-0037 STA-3192} {clocked timed power_grid placement routed route_violations antennas}
source $::env(STAGE_SCRIPT)

# HAND-OFF VIEWS
# One session of flow/handoff.tcl, which writes the views named by
# HANDOFF_VIEWS. Under --no-guess an SDC line that matches nothing stops the
# session, which makes the read-back a real test of the written SDC.
HANDOFF_SESSION = laypnr --no-guess -threads $(HANDOFF_THREADS) -exit flow/handoff.tcl

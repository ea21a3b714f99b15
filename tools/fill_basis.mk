# FILL CAPACITANCE BASIS
# One session of flow/fill_basis.tcl: extraction and timing of a routed DEF,
# with or without the fill. The allowance runs use TIME_PATHS.
FILL_BASIS_SESSION = laypnr -threads $(THREADS) -exit flow/fill_basis.tcl

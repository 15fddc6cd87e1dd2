# ==============================================================================
# cts.tcl : orc_cache_s6_1ghz clock tree settings
# ==============================================================================

source flow/orc_cache_s6/cts.tcl

# Port registers: sign-off's window is 5% of the period (50 ps)
set port_skew_target 25.0

# The frozen tree settings repair the tree and global route stages to zero.
# At the first trial's global route the 20 worst endpoints lay between +0.8
# and +19.3 ps with none guarded, while extraction took up to 127.9 ps from
# one endpoint in run eco2-2. Both stages repair to the guard's 20 ps
# (design review, 1 GHz speed grade, G-1); the guarded stages keep 40 ps.
set setup_margin 20

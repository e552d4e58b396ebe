# Supplies of the cells added since the power grid (scan enable tree, spares,
# repair buffers) join their nets here, ahead of the placed database and DEF.
global_connect

# Placed layout as DEF, for the placement check and early sign-off
write_def $::env(RESULTS_DIR)/3_place.def

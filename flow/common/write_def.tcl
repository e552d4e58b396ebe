# Placed layout as DEF, for the placement check and early sign-off
write_def $::env(RESULTS_DIR)/3_place.def

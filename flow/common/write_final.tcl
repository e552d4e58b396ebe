# Final DEF and netlist of a routed design
read_db $::env(FINAL_ODB)
set top [[ord::get_db_block] getName]
write_def $::env(FINAL_DIR)/$top.def
write_verilog $::env(FINAL_DIR)/$top.v

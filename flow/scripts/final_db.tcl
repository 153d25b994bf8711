# Database of a final layout, read from its DEF as sign-off reads it

source $::env(FLOW_DIR)/scripts/common.tcl

read_platform_lefs
read_def $::env(FINAL_DB_DEF)
write_db $::env(FINAL_DB_ODB)

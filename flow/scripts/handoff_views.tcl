# Abstract of the final layout for chip integration

source $::env(FLOW_DIR)/scripts/route_common.tcl
source $::env(FLOW_DIR)/handoff_settings.tcl

read_db $layout_dir/final.odb
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

# Abstract
# Every layer in use is blocked over the whole die, so the top routes over
# the block only on layers above M7.
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design_top.lef

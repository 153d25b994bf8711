# Abstract and parasitics of the final layout for chip integration

source $::env(FLOW_DIR)/scripts/route_common.tcl
source $::env(FLOW_DIR)/handoff_settings.tcl

read_db $layout_dir/final.odb
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

# Abstract
# Every layer in use is blocked over the whole die, so the top routes over
# the block only on layers above M7.
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design_top.lef

# Parasitics
# The kit's rules hold a single model, so every corner gets the same
# extraction, as in sign-off. The couplings are kept for the top's timer.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
foreach corner [dict keys $handoff_corner_libs] {
  write_spef $handoff_dir/${design_top}_$corner.spef
}

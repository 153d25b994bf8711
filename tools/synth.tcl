# Synthesis of hyrrokkin_lz with gatesyn (gatesyn tools/synth.tcl)

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

set_thread_count $::env(THREADS)

# Libraries
# The first Liberty file sets the units (ps, fF), so the macros come last.
read_liberty {*}$::env(SYNTH_CELL_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

# DFFHQx4 has no scan twin, and the scan flops are put in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_*}
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H} -per_port

# Registers as written
# Registers stay one to one with the RTL, in their own polarity, so that the
# scan scripts and the equivalence check find every one by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Clock gates of the RTL stay, also one whose enable turns out constant.
set_dont_touch [get_cells -hierarchical *.u_icg]

synthesize -stages $out_dir/stages

# Results
write_netlist $out_dir/$top.v
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 -format end > $out_dir/timing_end.rpt
report_checks > $out_dir/timing_worst.rpt

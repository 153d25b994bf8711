# Hyrrokkin-LZ scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clock
# The tester drives one scan clock into both clock ports. The chains pass
# from the core registers to the APB registers behind a lockup latch, so the
# two trees are timed as one clock.
create_clock -name scan_clk -period 10000 [get_ports {clk pclk}]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Both test inputs are high while the chains shift. scan_mode keeps the reset
# synchronizers released and the clock gates open, and scan_en selects every
# SI input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 8 [get_ports s_axis_tready]
set_load 4 [get_ports {m_tok_data* m_tok_keep* m_tok_last m_tok_valid apb_prdata* apb_pready apb_pslverr scan_out*}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical Liberty view only, so their own delays take
# 10% each way in place of the 5% above.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Scan chains, south edge
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# Functional ports
# The timer checks D pins whatever scan_en holds, so the functional inputs are
# timed on the scan clock with the scan ports' budget.
set functional_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid m_tok_ready apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$scan_outside -max 4000 $functional_inputs
set_input_delay {*}$scan_outside -min 0 $functional_inputs

# The tester masks the functional outputs while the chains shift, so their
# paths are false. The delays only declare the ports on the scan clock.
set functional_outputs [get_ports {s_axis_tready m_tok_data* m_tok_keep* m_tok_last m_tok_valid apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$scan_outside -max 4000 $functional_outputs
set_output_delay {*}$scan_outside -min 0 $functional_outputs
set_false_path -to $functional_outputs

# Bridge crossings
# In shift every scan flop takes SI, since scan_en selects it in the cell,
# so no D pin captures. The D pins that the bridge's crossings reach still
# carry the cells' unconditional hold check, and with the one scan clock on
# both trees the gap between the core and APB trees reads there as a hold
# miss of about 200 ps. Repair padded each such path with up to 800 ps of
# delay cells, which the functional crossing then had to carry. In func
# these paths are asynchronous and take no hold check either. The scan hops
# between the trees end on SI pins and keep their checks. The own scan shift
# run drives the functional inputs at random while the chains shift, and the
# chains keep their pattern only if no D pin captures.
set_false_path -hold -from [get_cells {u_apb_regs.held_* u_apb_regs.req*}] -to [get_pins {u_apb_bridge.*/D}]
set_false_path -hold -from [get_cells {u_apb_bridge.held_* u_apb_bridge.ack*}] -to [get_pins {u_apb_regs.*/D u_apb_bridge.u_ack_sync.*/D}]

# Resets
# rst_n and presetn still clear the reset synchronizers asynchronously while
# scan_mode holds their outputs released. Their wires keep the functional
# mode's bound of one core period and take no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

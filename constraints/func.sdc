# Hyrrokkin-LZ functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name apb_clk -period 4000 [get_ports pclk]
set_clock_uncertainty -setup 120 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Scan is idle in this mode. With scan_mode low the reset synchronizers and
# clock gates follow the logic, and with scan_en low every flop takes its
# functional input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Page input, west edge
set core_outside [at_mean_arrival core_clk]
set page_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_outside -max 600 $page_inputs
set_input_delay {*}$core_outside -min 0 $page_inputs
set_output_delay {*}$core_outside -max 600 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# Token output, east edge
set token_outputs [get_ports {m_tok_data* m_tok_keep* m_tok_last m_tok_valid}]
set_output_delay {*}$core_outside -max 450 $token_outputs
set_output_delay {*}$core_outside -min 0 $token_outputs
set_input_delay {*}$core_outside -max 450 [get_ports m_tok_ready]
set_input_delay {*}$core_outside -min 0 [get_ports m_tok_ready]

# Register port, south edge
set apb_outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 1800 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 1800 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan ports, south edge
# The timer checks SI pins whatever scan_en holds, so the chain ends are timed
# in this mode too, with the token port's budget. The chain that ends on the
# APB registers comes out on one of the scan outputs, so they are timed on
# both clocks.
set_input_delay {*}$core_outside -max 450 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 450 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
set_output_delay {*}$apb_outside -max 450 -add_delay [get_ports scan_out*]
set_output_delay {*}$apb_outside -min 0 -add_delay [get_ports scan_out*]

# Resets
# rst_n and presetn are asserted asynchronously and released through
# lz_reset_sync in each domain that they clear (rst_n also clears the copy of
# the core reset in the pclk domain). Their wires are bounded to one core
# period and take no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings between core_clk and apb_clk
# The APB bridge passes request, acknowledge and status through two-flop
# synchronizers and holds its address and data registers stable while they
# are read across. Every such path is bounded to one core period, without
# clock latency, and takes no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

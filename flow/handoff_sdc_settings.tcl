# Hand-off constraints: what the SDC may hold, and how it is read back
# Commands that the hand-off SDC may hold, and nothing else: SDC's own
# commands and its object queries.
set handoff_sdc_commands {
  all_clocks all_inputs all_outputs all_registers create_clock create_generated_clock current_design
  get_cells get_clocks get_lib_cells get_lib_pins get_libs get_nets get_pins get_ports group_path
  set_case_analysis set_clock_groups set_clock_latency set_clock_transition set_clock_uncertainty
  set_disable_timing set_drive set_driving_cell set_false_path set_input_delay set_input_transition
  set_load set_max_capacitance set_max_delay set_max_fanout set_max_transition set_min_delay
  set_multicycle_path set_operating_conditions set_output_delay set_propagated_clock set_timing_derate
  set_units
}
# The read-back compares each group's worst slack with sign-off's. The clock
# ports and the test inputs under case analysis carry no data path.
set handoff_sdc_port_groups {
  page_input   {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid}
  page_ready   {s_axis_tready}
  token_output {m_tok_data* m_tok_keep* m_tok_last m_tok_valid}
  token_ready  {m_tok_ready}
  apb_input    {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}
  apb_output   {apb_prdata* apb_pready apb_pslverr}
  scan_input   {scan_in*}
  scan_output  {scan_out*}
  reset        {rst_n presetn}
}
set handoff_sdc_ungrouped_ports {clk pclk scan_mode scan_en}

# Hand-off settings for hyrrokkin_lz, by view

# Corners
# Every corner of sign-off gets parasitics and timing reports, and the slow
# and fast corners a timing model. The SRAM views are typical only, so every
# corner reads the same macro Liberty.
set handoff_corner_tags {slow _SS_ typical _TT_ fast _FF_}
set handoff_corner_libs {}
dict for {corner tag} $handoff_corner_tags {
  dict set handoff_corner_libs $corner \
    [concat [lmap lib $slow_libs {string map [list _SS_ $tag] $lib}] $macro_libs]
}

# Timing reports
set handoff_path_count 5

# Timing model check
# Each group is timed from or to its ports on one clock, and the model's arcs
# of those ports against that clock's pin must agree with the layout.
set handoff_port_groups {
  page_input      core_clk clk  {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid}
  page_ready      core_clk clk  {s_axis_tready}
  token_output    core_clk clk  {m_tok_data* m_tok_keep* m_tok_last m_tok_valid}
  token_ready     core_clk clk  {m_tok_ready}
  apb_input       apb_clk  pclk {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}
  apb_output      apb_clk  pclk {apb_prdata* apb_pready apb_pslverr}
  scan_input      core_clk clk  {scan_in*}
  scan_output     core_clk clk  {scan_out*}
  scan_output_apb apb_clk  pclk {scan_out*}
}
# The resets are bounded by a maximum delay without clock latency, which the
# top applies itself, so their recovery arcs in the model are not compared.
set handoff_unchecked_ports {rst_n presetn}
# The model's tables are rounded to 0.01 ps and read by linear interpolation
# between load points up to 5.8 fF apart, which stays under a picosecond
# here. One gate delay too many or too few (15 ps and more) stands well clear.
set handoff_model_tolerance 2.0
# The model's least period comes from its own search, which sat up to 3.2 ps
# above the timer's report on pclk, so it gets a wider margin.
set handoff_period_tolerance 5.0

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

# Static drop
# The SRAMs have no power view of their own, so each takes the estimate of
# the specification.
set handoff_ir_mode func
set handoff_macro_power {
  fakeram7_2048x39 1.2e-3
  fakeram7_64x256  1.2e-3
  fakeram_256x64   0.6e-3
  fakeram_256x128  0.6e-3
  fakeram7_256x32  0.6e-3
}
# No workload activity is read here. Every input toggles at the timer's
# default rate and the timer carries it through the logic, which gives the
# cells several times the workload's power.
set handoff_input_activity 0.1
# Each bump point feeds the M7 strap under it over the strap's own width.
set handoff_source_size 0.544
set handoff_ir_limit_pct 3.0

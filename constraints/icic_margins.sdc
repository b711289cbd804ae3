# ============================================================================
# icic_margins.sdc : uncertainty, derates, drivers and loads
# ============================================================================

# ----------------------------------------------------------------------------
# Uncertainty
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The register file has a typical view only, so its arcs take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# Timing views are written with ICIC_TIMING_VIEW set, because a driving cell on
# the clock port would be counted into every arc of the view.
if {![info exists ::env(ICIC_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

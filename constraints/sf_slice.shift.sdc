# ============================================================================
# sf_slice.shift.sdc
# Slice constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# clk_core
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its arcs are derated twice as far
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode: the reset port drives every reset directly
set_case_analysis 1 [get_ports test_mode]

# Shift mode: scan flops take the chain
# The constant sits on the scan flops' SE pins and not on scan_en, because
# the kit's clock gate passes no clock edge in the timer once its SE is held
# at 1, which would leave every register behind a gate untimed. The gates'
# SE pins are at 1 on silicon too, and are left to scan_en's timed port path
# here, so that their clocks propagate.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# All ports
# ----------------------------------------------------------------------------
# The tester drives and samples every port at half the shift period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

set data_inputs  [all_inputs -no_clocks]
set data_outputs [all_outputs]

set_input_delay  {*}$outside -max 5000 $data_inputs
set_input_delay  {*}$outside -min 0    $data_inputs
set_output_delay {*}$outside -max 5000 $data_outputs
set_output_delay {*}$outside -min 0    $data_outputs

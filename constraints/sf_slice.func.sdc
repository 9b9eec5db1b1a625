# ============================================================================
# sf_slice.func.sdc
# Slice constraints, function mode
# ============================================================================

# ----------------------------------------------------------------------------
# clk_core
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 714 [get_ports clk_core]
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
# Function mode: reset bypass and scan shift are off
set_case_analysis 0 [get_ports test_mode]
# Function mode: scan flops take their functional data
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Link ports
# ----------------------------------------------------------------------------
# The top's link registers (crossbar output, link stages, response buffers
# and credit flops) sit up to about 250 um of buffered wire from a slice pin,
# against a port register at the pin inside the slice. Each link port leaves
# 430 ps (60% of the period) outside the slice and 263 ps inside after
# uncertainty. The top's budgets stay as specified: 285 ps at the request
# pins and 355 ps at the response pins, none of which reaches a slice.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

set link_inputs  [get_ports {rst_n req_valid req_data[*] rsp_credit}]
set link_outputs [get_ports {req_credit rsp_valid rsp_data[*] init_done}]

set_input_delay  {*}$outside -max 430 $link_inputs
set_input_delay  {*}$outside -min 0   $link_inputs
set_output_delay {*}$outside -max 430 $link_outputs
set_output_delay {*}$outside -min 0   $link_outputs

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------
# Scan ports carry nothing in this mode; half a period keeps them timed
set test_inputs  [get_ports {test_mode scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$outside -max 357 $test_inputs
set_input_delay  {*}$outside -min 0   $test_inputs
set_output_delay {*}$outside -max 357 $test_outputs
set_output_delay {*}$outside -min 0   $test_outputs

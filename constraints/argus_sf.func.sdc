# ============================================================================
# argus_sf.func.sdc
# Top constraints, function mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 714   [get_ports clk_core]
create_clock -name clk_cfg  -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 21 [get_clocks {clk_core clk_cfg}]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_cfg}]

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

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside  [at_mean_arrival clk_cfg]

# ----------------------------------------------------------------------------
# Request ports, clk_core
# ----------------------------------------------------------------------------
set request_inputs  [get_ports {req*_valid req*_data[*]}]
set request_outputs [get_ports {req*_ready}]

set_input_delay  {*}$core_outside -max 285 $request_inputs
set_input_delay  {*}$core_outside -min 0   $request_inputs
set_output_delay {*}$core_outside -max 285 $request_outputs
set_output_delay {*}$core_outside -min 0   $request_outputs

# ----------------------------------------------------------------------------
# Response ports, clk_core
# ----------------------------------------------------------------------------
set response_inputs  [get_ports {rsp*_ready}]
set response_outputs [get_ports {rsp*_valid rsp*_data[*]}]

set_input_delay  {*}$core_outside -max 355 $response_inputs
set_input_delay  {*}$core_outside -min 0   $response_inputs
set_output_delay {*}$core_outside -max 355 $response_outputs
set_output_delay {*}$core_outside -min 0   $response_outputs

# ----------------------------------------------------------------------------
# Test ports, clk_core
# ----------------------------------------------------------------------------
# Scan ports carry nothing in this mode; half a period keeps them timed
set test_inputs  [get_ports {test_mode scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$core_outside -max 357 $test_inputs
set_input_delay  {*}$core_outside -min 0   $test_inputs
set_output_delay {*}$core_outside -max 357 $test_outputs
set_output_delay {*}$core_outside -min 0   $test_outputs

# ----------------------------------------------------------------------------
# Register port, clk_cfg
# ----------------------------------------------------------------------------
set register_inputs  [get_ports {cfg_psel cfg_penable cfg_pwrite cfg_paddr[*] cfg_pwdata[*]}]
set register_outputs [get_ports {cfg_prdata[*] cfg_pready cfg_pslverr}]

set_input_delay  {*}$cfg_outside -max 5000 $register_inputs
set_input_delay  {*}$cfg_outside -min 0    $register_inputs
set_output_delay {*}$cfg_outside -max 5000 $register_outputs
set_output_delay {*}$cfg_outside -min 0    $register_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Reset assertion is asynchronous and release passes sf_reset_sync, so the
# reset ports get a bound for the wire to each synchroniser and no hold check
set_max_delay 714 -ignore_clock_latency -from [get_ports rst_core_n]
# Asynchronous assertion, no hold relation to clk_core
set_false_path -hold -from [get_ports rst_core_n]
# As rst_core_n, bounded by the clk_cfg period
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_cfg_n]
# Asynchronous assertion, no hold relation to clk_cfg
set_false_path -hold -from [get_ports rst_cfg_n]

# ----------------------------------------------------------------------------
# Crossings between clk_core and clk_cfg
# ----------------------------------------------------------------------------
# Each crossing is an sf_sync pair or data held under a synchronised
# handshake, so only its wire delay is bounded, to one clk_core period
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# Unrelated clocks, no hold relation across the crossing
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# The same bound from clk_cfg into clk_core
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# Unrelated clocks, no hold relation across the crossing
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]

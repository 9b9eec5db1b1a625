# ============================================================================
# argus_sf.shift.sdc
# Top constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The tester drives both clocks in phase, so they are timed as one pair
create_clock -name clk_core -period 10000 [get_ports clk_core]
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
# Shift mode: the reset ports drive every reset directly
set_case_analysis 1 [get_ports test_mode]

# Shift mode: scan flops take the chain
# The constant sits on the scan flops' SE pins and not on scan_en, because
# the kit's clock gate passes no clock edge in the timer once its SE is held
# at 1, which would leave every register behind a gate untimed. The gates'
# SE pins are at 1 on silicon too, and are left to scan_en's timed port path
# here, so that their clocks propagate. Read flat, this also holds the
# slices' own scan flops.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]

# Shift mode: each slice, read as a hardened block, shifts its chains
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "is_hierarchical == 0" u_slice_*] -filter "lib_pin_name == scan_en"]

# Shift mode: the tester holds both resets released while it shifts, so the
# reset ports reach no register or output through the test bypass
set_case_analysis 1 [get_ports {rst_core_n rst_cfg_n}]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside  [at_mean_arrival clk_cfg]

# ----------------------------------------------------------------------------
# Register port and its reset, clk_cfg
# ----------------------------------------------------------------------------
# The tester drives and samples every port at half the shift period
set register_inputs  [get_ports {rst_cfg_n cfg_psel cfg_penable cfg_pwrite cfg_paddr[*] cfg_pwdata[*]}]
set register_outputs [get_ports {cfg_prdata[*] cfg_pready cfg_pslverr}]

set_input_delay  {*}$cfg_outside -max 5000 $register_inputs
set_input_delay  {*}$cfg_outside -min 0    $register_inputs
set_output_delay {*}$cfg_outside -max 5000 $register_outputs
set_output_delay {*}$cfg_outside -min 0    $register_outputs

# ----------------------------------------------------------------------------
# All other ports, clk_core
# ----------------------------------------------------------------------------
set core_inputs  [get_ports {rst_core_n req*_valid req*_data[*] rsp*_ready test_mode scan_en scan_in[*]}]
set core_outputs [get_ports {req*_ready rsp*_valid rsp*_data[*] scan_out[*]}]

set_input_delay  {*}$core_outside -max 5000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

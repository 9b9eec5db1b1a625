# ============================================================================
# settings.tcl
# Slice layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_list      {R L}
set vt_names     {R RVT L LVT SL SLVT}
set sram_master  fakeram7_64x256

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The width follows from a 6:1 die of eight slices; the height from the cells
set core_width          100.0
set core_utilisation    0.62
set site_width          0.054
set row_height          0.27

# Keep-out ring round each SRAM; the pin side is wider for pin access
set sram_halo           1.08
set sram_pin_halo       2.16

set pin_layer_vertical  M3
set min_routing_layer   M2
set max_routing_layer   M6
set tap_distance        25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width          0.018
set m5_strap_width      0.12
# Row ends beside the SRAM keep-outs need a strap within a few microns
set m5_strap_pitch      2.7
set m6_strap_width      0.288
set m6_strap_pitch      5.4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density       0.70
set place_seed          1
# Flat timing across the levels reads a few ps worse than the slice alone
set setup_margin        15

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
set thread_count        4

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains         8
set scan_band_height    5.4
set lockup_master       DLLx1_ASAP7_75t_R
set scan_out_master     BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer   BUFx12f_ASAP7_75t_L
set clock_wire_layer    M5
set sram_gate_master    ICGx4_ASAP7_75t_R
# Four levels up from the leaf is the root gate's output, beside the
# write-data register's own gate
set sram_gate_levels_up 4
set hold_margin         10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set routing_adjustment  0.25
set route_seed          1

# ----------------------------------------------------------------------------
# Routed changes
# ----------------------------------------------------------------------------
set port_buffer         BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
# Plain fillers only, because decaps placed after routing can break spacing
# to the wires
set filler_masters      {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

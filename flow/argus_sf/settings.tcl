# ============================================================================
# settings.tcl
# Top layout settings by stage, after placement
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set vt_list       {R L SL}
set vt_names      {R RVT L LVT SL SLVT}
set slice_master  sf_slice
set slice_count   8

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
set thread_count  4

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains      8
set lockup_master    DLLx1_ASAP7_75t_R
set scan_end_master  SDFHx1_ASAP7_75t_R
set tail_offset      3.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set clock_buffers            {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer        BUFx12f_ASAP7_75t_L
set trunk_buffer             BUFx12f_ASAP7_75t_L
set tap_buffer               BUFx8_ASAP7_75t_L
set clock_wire_layer         M6
set clock_max_skew           25
set hold_margin              5
set hold_cells               {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set shift_hold_margin        25
set shift_hold_buffers       32
set shift_delay_buffer       HB4xp67_ASAP7_75t_R
set setup_margin             10
set eco_port_hold_allowance  3
set eco_setup_margin         25

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set min_routing_layer   M2
set max_routing_layer   M7
set routing_adjustment  0.25
set route_seed          1

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
# Plain fillers only, because decaps placed after routing can break spacing
# to the wires
set filler_masters  {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set tap_master      TAPCELL_ASAP7_75t_R

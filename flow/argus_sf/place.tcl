# ============================================================================
# place.tcl
# Global and detailed placement of the top cells
# ============================================================================

set_wire_rc -signal -layers {M2 M3 M4 M5 M6 M7}
set_wire_rc -clock  -layers {M4 M5 M6 M7}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

global_placement -timing_driven -routability_driven -density 0.75 -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

detailed_placement

# ----------------------------------------------------------------------------
# Setup repair, ideal clocks
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement

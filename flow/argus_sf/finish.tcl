# ============================================================================
# finish.tcl
# Top fill, checks, final database and netlist
# ============================================================================

source [file dirname [info script]]/read_corners.tcl

set out_dir [file normalize $::env(OUT_DIR)]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $filler_masters
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_antennas -report_file $out_dir/antenna.rpt
drt::check_drc -output_file $out_dir/drc.rpt

# ----------------------------------------------------------------------------
# Database and netlist
# ----------------------------------------------------------------------------
write_db  $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells [list {*}$filler_masters $tap_master] $out_dir/final.v

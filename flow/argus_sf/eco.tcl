# ============================================================================
# eco.tcl
# Top timing repair on the routed database
# ============================================================================

source [file dirname [info script]]/read_corners.tcl

set out_dir [file normalize $::env(OUT_DIR)]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1

# ----------------------------------------------------------------------------
# Repair and reroute
# ----------------------------------------------------------------------------
# The router's own routed-database repair comes from the make rules. Changed
# nets lose their wires and are routed again around the rest.
if {![info exists ::env(ECO_REPAIR)]} {
  error "ECO_REPAIR names no repair command"
}

# The last few picoseconds may take SLVT cells, as the plan allows for
# measured critical paths
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
eval $::env(ECO_REPAIR)

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1

write_db  $out_dir/repair.odb
write_def $out_dir/repair.def

# ============================================================================
# sdc.tcl
# Self-contained constraints of one mode
# ============================================================================

source [file dirname [info script]]/../argus_sf/settings.tcl

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Routed top at the slow corner
# ----------------------------------------------------------------------------
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)

foreach vt $vt_list {
  set vt_name [dict get $vt_names $vt]
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt_name}_SS_nldm_*.lib*]] 0]
  }
}
read_liberty [file join $::env(SLICE_VIEWS) sf_slice_slow.lib]

read_db   $::env(DESIGN_DB)
read_spef $::env(SPEF)

# ----------------------------------------------------------------------------
# Constraints with their values resolved
# ----------------------------------------------------------------------------
# The port budgets count from the register nearest the mean clock arrival,
# which a helper outside the repository finds in this layout. The written
# file names that register and sources nothing.
set ::clock_tree_built 1
read_sdc  $::env(SDC)
write_sdc -digits 3 $::env(OUT_SDC)

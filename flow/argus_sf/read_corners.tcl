# ============================================================================
# read_corners.tcl
# Top database with slow and fast libraries
# ============================================================================

source [file dirname [info script]]/settings.tcl

set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Technology, cells and slices
# ----------------------------------------------------------------------------
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Setup is judged at SS and hold at SS and FF, each with the slice view
# written for that corner alone
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt $vt_list {
    set vt_name [dict get $vt_names $vt]
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      read_liberty -corner $corner \
        [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt_name}_${process}_nldm_*.lib*]] 0]
    }
  }
  read_liberty -corner $corner [file join $::env(SLICE_VIEWS) sf_slice_$corner.lib]
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
read_db $::env(DESIGN_DB)

# Router settings from the make rules
if {[info exists ::env(PNR_SETTINGS)]} {
  eval $::env(PNR_SETTINGS)
}

# Port budgets count from the mean register arrival once a tree stands
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)

# The flow times scan_en free so that shift paths get hold repair. Sign-off
# holds scan_en at 0 in function mode, and only the scan flops' SE pins in
# shift mode, so scan_en's own paths are left out. Scan inputs keep their
# setup check, which sign-off applies in function mode too.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# SLVT is kept for the last repair on the routed database
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

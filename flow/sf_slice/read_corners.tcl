# ============================================================================
# read_corners.tcl
# Slice database with slow and fast libraries
# ============================================================================

source [file dirname [info script]]/settings.tcl

set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Technology and cells
# ----------------------------------------------------------------------------
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_master.lef

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Setup is judged at SS and hold at SS and FF; the SRAM has one typical view,
# which both corners share
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt $vt_list {
    set vt_name [dict get $vt_names $vt]
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      read_liberty -corner $corner \
        [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt_name}_${process}_nldm_*.lib*]] 0]
    }
  }
  read_liberty -corner $corner $platform_dir/lib/NLDM/$sram_master.lib
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_db $::env(DESIGN_DB)

# Port budgets count from the mean register arrival once a tree stands
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)

# The flow times scan_en free, so that shift paths get hold repair too; the
# sign-off modes hold it by case analysis
unset_case_analysis [get_ports scan_en]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

set_dont_use {DFFHQx4_ASAP7_75t_* *xp*_ASAP7_75t_*}

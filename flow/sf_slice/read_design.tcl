# ============================================================================
# read_design.tcl
# Slice libraries, technology and netlist for every stage
# ============================================================================

source [file dirname [info script]]/settings.tcl

# ----------------------------------------------------------------------------
# Technology and cells
# ----------------------------------------------------------------------------
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_master.lef

foreach vt $vt_list {
  set vt_name [dict get $vt_names $vt]
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt_name}_SS_nldm_*.lib*]] 0]
  }
}
read_liberty $platform_dir/lib/NLDM/$sram_master.lib

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {[info exists ::env(DESIGN_DB)]} {
  read_db $::env(DESIGN_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design sf_slice
}

read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

# DFFHQx4 has no scan twin and the xp cells have poor pin access
set_dont_use {DFFHQx4_ASAP7_75t_* *xp*_ASAP7_75t_*}

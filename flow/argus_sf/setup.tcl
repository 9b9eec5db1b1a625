# ============================================================================
# setup.tcl
# Libraries, netlist and constraints of argus_sf
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set vt_list  [expr {[info exists ::env(VT_LIST)] ? $::env(VT_LIST) : {R L}}]

set_thread_count 4

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)

# ----------------------------------------------------------------------------
# Slow corner timing views
# ----------------------------------------------------------------------------

foreach vt $vt_list {
  foreach group {AO_ OA_ SIMPLE_} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}${vt}VT_SS_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $::env(SLICE_LIB)

# ----------------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------------

read_verilog $::env(NETLIST)
link_design argus_sf

read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

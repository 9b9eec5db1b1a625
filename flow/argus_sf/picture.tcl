# ============================================================================
# picture.tcl
# Top layout picture from a DEF
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)
read_def $::env(DEF)

# A region given as x0 y0 x1 y1 in um draws that part alone
if {[info exists ::env(AREA)]} {
  save_image -width 1600 -area $::env(AREA) $::env(IMAGE)
} else {
  save_image -width 1600 $::env(IMAGE)
}

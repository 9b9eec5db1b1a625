# ============================================================================
# picture.tcl
# Top layout picture from a DEF
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)
read_def $::env(DEF)

# A region given as x0 y0 x1 y1 in um draws that part alone
set options {}
if {[info exists ::env(AREA)]} {
  lappend options -area $::env(AREA)
}

# CELLS=1 leaves out wires and straps, which else hide the cells' spread
if {[info exists ::env(CELLS)]} {
  lappend options -display_option {Layers/* false} -display_option {Nets/* false}
}

save_image -width 1600 {*}$options $::env(IMAGE)

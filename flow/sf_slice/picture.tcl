# ============================================================================
# picture.tcl
# Slice layout picture from a DEF
# ============================================================================

source [file dirname [info script]]/settings.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_master.lef
read_def $::env(DEF)

save_image -width 800 $::env(IMAGE)

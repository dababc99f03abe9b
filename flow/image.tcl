set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $srams/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef $srams/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $::env(LAYOUT_DEF)

# Cells and macros, without the straps over them
set hidden {}
foreach layer {Metal5 TopVia1 TopMetal1 Via4} {
  lappend hidden -display_option [list "Layers/$layer" false]
}
save_image -resolution 2 {*}$hidden $::env(LAYOUT_IMAGE)

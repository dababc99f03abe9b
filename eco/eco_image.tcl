set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $srams/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef $srams/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $::env(LAYOUT_DEF)

# The ECO's region, with its nets and used spares highlighted
set block [ord::get_db_block]
foreach name $::env(ECO_NETS) {
  select -type Net -name $name -highlight 0
}
foreach name $::env(ECO_CELLS) {
  select -type Inst -name $name -highlight 1
}
# Other nets and the power grid are hidden, so that the ECO's wires show
set hidden {}
foreach option {Nets/Signal Nets/Power Nets/Ground Nets/Clock Nets/Reset} {
  lappend hidden -display_option [list $option false]
}
save_image -area {1380 540 1740 800} -resolution 0.5 {*}$hidden $::env(LAYOUT_IMAGE)

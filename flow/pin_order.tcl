# South edge, west to east. Bus bits run from bit 0 upwards.
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

set pin_order [concat \
  fs_valid fs_line_start [bus fs_class 8] [bus fs_conf 8] \
  rs_valid rs_line_start [bus rs_class 8] [bus rs_conf 8] \
  core_clk core_rst_n \
  vw_valid [bus vw_mask 128] \
  hclk hresetn hsel [bus haddr 12] [bus htrans 2] hwrite [bus hsize 3] [bus hwdata 32] hready \
  [bus hrdata 32] hreadyout hresp irq \
  test_mode scan_en [bus scan_in 8] [bus scan_out 8]]

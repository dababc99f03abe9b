source [file join [file dirname [info script]] pin_order.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# MACRO PLAN
# Core coordinates in um. Every macro is R0, so its pins face south towards
# its logic and its Metal4 supply pins run under the horizontal Metal5 straps.
set wide 784.48                      ;# 256x64 width
set narrow 416.64                    ;# 256x32 width
set tall 118.78                      ;# both heights
set edge 15.0                        ;# macro to core edge
set channel 61.0                     ;# between macros, halos included
set port_band 190.0
lassign $::env(MACRO_PLACE_HALO) halo

# Row pitches are whole rows, so that snapping keeps every channel.
set row_pitch [expr {ceil(($tall + $channel) / $row_height) * $row_height}]
set row_0 [expr {ceil(($port_band + $halo + 10.0) / $row_height) * $row_height}]
set row_1 [expr {$row_0 + $row_pitch}]
set row_2 [expr {$row_1 + $row_pitch}]
set row_3 [expr {$row_2 + $row_pitch}]
set north [expr {floor(($core_height - $edge - $tall) / $row_height) * $row_height}]
set second [expr {$north - ceil(($tall + 78.0) / $row_height) * $row_height}]

set west $edge
set west_second [expr {$edge + $narrow + $channel}]
set east_narrow [expr {$core_width - $edge - $narrow}]
set east_wide [expr {$core_width - $edge - $wide}]

# The accumulators' pins face south, so the labeler nets to them pass round
# their outer ends, where 15 um to the core edge left the global route a
# track short on 16 to 17 gcells at each end.
set accumulator_edge 35.0
set west_accumulator $accumulator_edge
set east_accumulator [expr {$core_width - $accumulator_edge - $wide}]
set middle_wide [expr {($core_width - $wide) / 2}]

# The wheel sits between the labeler columns, with a corridor on each side.
set wheel [expr {(($west_second + $narrow) + $east_narrow) / 2 - $wide / 2}]

set macro_plan [list \
  *u_front_labeler*u_run_table_0* RM_IHPSG13_1P_256x32_c2_bm_bist $west $row_0 \
  *u_front_labeler*u_run_table_1* RM_IHPSG13_1P_256x32_c2_bm_bist $west_second $row_0 \
  *u_front_labeler*u_accumulator* RM_IHPSG13_1P_256x64_c2_bm_bist $west_accumulator $row_1 \
  *u_valve*u_wheel_lo* RM_IHPSG13_1P_256x64_c2_bm_bist $wheel $row_0 \
  *u_valve*u_wheel_hi* RM_IHPSG13_1P_256x64_c2_bm_bist $wheel $row_1 \
  *u_rear_labeler*u_run_table_0* RM_IHPSG13_1P_256x32_c2_bm_bist $east_narrow $row_1 \
  *u_rear_labeler*u_run_table_1* RM_IHPSG13_1P_256x32_c2_bm_bist $east_narrow $row_2 \
  *u_rear_labeler*u_accumulator* RM_IHPSG13_1P_256x64_c2_bm_bist $east_accumulator $row_3 \
  *u_front_table*u_bank_0* RM_IHPSG13_1P_256x64_c2_bm_bist $west $north \
  *u_front_table*u_bank_1* RM_IHPSG13_1P_256x64_c2_bm_bist $middle_wide $north \
  *u_front_table*u_bank_2* RM_IHPSG13_1P_256x64_c2_bm_bist $east_wide $north \
  *u_front_table*u_bank_3* RM_IHPSG13_1P_256x64_c2_bm_bist $middle_wide $second \
  *u_rear_queue*u_queue* RM_IHPSG13_1P_256x64_c2_bm_bist $east_wide $second]

# MACRO PLACEMENT
# Each macro is found by its master and its place in the hierarchy, and lands
# on whole sites and rows, which also keeps it on the manufacturing grid.
set placed {}
foreach {pattern master x y} $macro_plan {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: $pattern of $master matches [llength $found] instances"
  }
  set inst [lindex $found 0]
  set x [expr {$core_x + round($x / $site_width) * $site_width}]
  set y [expr {$core_y + round($y / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set_macro_halo -macro_name [$inst getName] -halo [list $halo $halo]
  lappend placed $inst
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && $inst ni $placed} {
    error "floorplan: macro [$inst getName] has no place in the plan"
  }
}

# CHANNELS UNDER THE ACCUMULATORS
# Each accumulator's pins face south into the channel above its labeler's
# run tables, and the labeler's merge pipeline reaches them through it.
# Cells placed in the channel took the tracks that those nets need (global
# route overflow at its ends), so the channel is kept for wires: a soft
# blockage over the rows between the halos, which placement keeps clear and
# later buffers may still use.
proc macro_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  error "floorplan: no macro $pattern"
}
set halo_dbu [expr {round($halo * $dbu)}]
foreach labeler {u_front_labeler u_rear_labeler} {
  set accumulator_box [macro_box *${labeler}*u_accumulator*]
  set table_box [macro_box *${labeler}*u_run_table_1*]
  set channel_blockage [odb::dbBlockage_create $block \
    [$accumulator_box xMin] [expr {[$table_box yMax] + $halo_dbu}] \
    [$accumulator_box xMax] [expr {[$accumulator_box yMin] - $halo_dbu}]]
  $channel_blockage setSoft
}

# PINS
# All signal pins are on the south edge in the fixed order, spread evenly on
# Metal2 and Metal4 alternately, on whole tracks.
set die [$block getDieArea]
set die_x [expr {double([$die xMin]) / $dbu}]
set die_width [expr {double([$die dx]) / $dbu}]
set track 0.48
set count [llength $pin_order]
set pitch [expr {floor(($die_width - 40.0) / ($count - 1) / $track) * $track}]
set first [expr {$die_x + round(($die_width - ($count - 1) * $pitch) / 2 / $track) * $track}]

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
if {[lsort $ports] ne [lsort $pin_order]} {
  error "floorplan: the netlist's ports differ from the pin order"
}

set index 0
foreach name $pin_order {
  set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
  set x [expr {$first + $index * $pitch}]
  place_pin -pin_name $name -layer $layer -location [list $x 0] -force_to_die_boundary
  incr index
}

# SCAN FLOPS
source [file join [file dirname [info script]] scan_swap.tcl]

source flow/libraries.tcl
source flow/pin_order.tcl

set build $::env(BUILD_DIR)
set reports $build/reports

read_verilog $build/1_synth.v
link_design $::env(TOP)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AREA AT SCAN SIZE
# Flops are counted at the size of their scan twin, because the swap comes after the core is sized.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  set twin [$db findMaster [string map {DFFHQN SDFH} [$master getName]]]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# CORE OUTLINE
set site_width 0.054
set row_height 0.27
set aspect $::env(CORE_ASPECT)
set margin $::env(DIE_MARGIN)
set outline_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTIL) / 100.0)}]
set outline_width [expr {sqrt($outline_area * $aspect)}]

set big_master [$db findMaster fakeram_256x128]
set macro_width [expr {[$big_master getWidth] / double($dbu)}]
set macro_height [expr {[$big_master getHeight] / double($dbu)}]

# The patterns hold backslashes, so they are split on blanks rather than read as Tcl lists.
set row_patterns [regexp -all -inline {\S+} $::env(MACRO_ROW)]
set tag_patterns [regexp -all -inline {\S+} $::env(TAG_MACROS)]
set row_count [llength $row_patterns]
set pair_count [expr {$row_count / 2}]
set pair_gap $::env(MACRO_PAIR_GAP)
set fixed_width [expr {$row_count * $macro_width + ($pair_count - 1) * $pair_gap}]

# A narrow outline first narrows the channels, and only then widens the core to the macro row.
set channel [expr {($outline_width - $fixed_width) / $pair_count}]
set channel [expr {min($::env(MACRO_CHANNEL), max($::env(MACRO_CHANNEL_MIN), $channel))}]
set channel [expr {ceil($channel / 0.048 - 1e-6) * 0.048}]
set row_width [expr {$fixed_width + $pair_count * $channel}]
set core_width [expr {max($outline_width, $row_width)}]
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set core_height [expr {ceil($core_width / $aspect / $row_height - 1e-6) * $row_height}]
set split_gap [expr {$core_width - $row_width + $pair_gap}]

initialize_floorplan \
  -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set report [open $reports/2_floorplan_size.rpt w]
puts $report [format "cell area at scan size  %10.1f um2" $cell_area]
puts $report [format "macro area              %10.1f um2" $macro_area]
puts $report [format "outline at %s%%          %10.1f um wide" $::env(CORE_UTIL) $outline_width]
puts $report [format "macro row               %10.1f um wide, channels %.3f um" $row_width $channel]
puts $report [format "core                    %10.3f x %.3f um" $core_width $core_height]
puts $report [format "die                     %10.3f x %.3f um" [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
puts $report [format "utilization             %10.1f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report

# TRACKS
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
foreach layer {M8 M9 Pad} {
  make_tracks $layer -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
}

# Returns the one macro of this master whose path matches the pattern.
proc find_macro {block master pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp -- "^$pattern" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances of $master"
  }
  return [lindex $found 0]
}

# MACRO ROW
# Even slots stand R180 with their pins on the east edge, odd slots MX with pins on the west edge,
# so each pair faces its channel and every clock pin is at the south end. The gap between the
# validity pairs and the tile data banks takes whatever width the outline has beyond the row.
set core_left $margin
set core_top [expr {$margin + $core_height}]
# Macro pins sit on M4 tracks (0.048 pitch, 0.012 offset) when the lower edge is 0.024 off the pitch.
set row_bottom [expr {floor(($core_top - $macro_height - 0.024) / 0.048 + 1e-6) * 0.048 + 0.024}]
set x $core_left
set slot 0
foreach pattern $row_patterns {
  set inst [find_macro $block fakeram_256x128 $pattern]
  set orient [expr {$slot % 2 ? "MX" : "R180"}]
  place_macro -macro_name [$inst getName] -location [list $x $row_bottom] -orientation $orient
  set slot_left($slot) $x
  if {$slot % 2 == 0} {
    set x [expr {$x + $macro_width + $channel}]
  } elseif {$slot == 3} {
    set x [expr {$x + $macro_width + $split_gap}]
  } else {
    set x [expr {$x + $macro_width + $pair_gap}]
  }
  incr slot
}

# TAG MACROS
# The tags stand under the first tile data pair and face its channel, beside the cache control.
set tag_master [$db findMaster fakeram7_64x28]
set tag_width [expr {[$tag_master getWidth] / double($dbu)}]
set tag_height [expr {[$tag_master getHeight] / double($dbu)}]
set tag_bottom [expr {$row_bottom - $::env(TAG_GAP) - $tag_height}]
set first_data [expr {$row_count - 8}]
set way 0
foreach pattern $tag_patterns {
  set inst [find_macro $block fakeram7_64x28 $pattern]
  set data_left $slot_left([expr {$first_data + $way}])
  if {$way == 0} {
    set tag_left [expr {$data_left + $macro_width - $tag_width}]
    set orient R180
  } else {
    set tag_left $data_left
    set orient MX
  }
  place_macro -macro_name [$inst getName] -location [list $tag_left $tag_bottom] -orientation $orient
  incr way
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ROWS, KEEP-OUTS AND TAPS
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

# PINS
set die_width [expr {$core_width + 2 * $margin}]
set middle [expr {$die_width / 2.0}]
set clock_pitch 0.96
set clock_span [expr {([llength $clock_pins] - 1) * $clock_pitch}]

# Spreads groups of pins evenly along one edge between two coordinates, a free track between groups.
proc spread_pins {block groups layer side start end} {
  set pins {}
  foreach group $groups {
    if {[llength $pins]} {
      lappend pins {}
    }
    lappend pins {*}[group_pins $block $group]
  }
  set direction [expr {$end > $start ? 1 : -1}]
  set span [expr {abs($end - $start)}]
  set step [expr {floor($span / [llength $pins] / 0.048) * 0.048}]
  set position [expr {$start + $direction * ($span - $step * ([llength $pins] - 1)) / 2.0}]
  foreach pin $pins {
    if {$pin ne ""} {
      if {$side eq "south"} {
        place_pin -pin_name $pin -layer $layer -location [list $position 0] -pin_size {0.024 0.48} -force_to_die_boundary
      } else {
        place_pin -pin_name $pin -layer $layer -location [list 0 $position] -pin_size {0.48 0.024} -force_to_die_boundary
      }
    }
    set position [expr {$position + $direction * $step}]
  }
}

set gap $::env(CLOCK_PIN_GAP)
spread_pins $block $south_west_groups $::env(PIN_LAYER_SOUTH) south \
  [expr {$margin + 1.0}] [expr {$middle - $clock_span / 2.0 - $gap}]
spread_pins $block $south_east_groups $::env(PIN_LAYER_SOUTH) south \
  [expr {$middle + $clock_span / 2.0 + $gap}] [expr {$die_width - $margin - 1.0}]
set position [expr {$middle - $clock_span / 2.0}]
foreach pin $clock_pins {
  place_pin -pin_name $pin -layer $::env(PIN_LAYER_SOUTH) -location [list $position 0] -pin_size {0.024 0.48} -force_to_die_boundary
  set position [expr {$position + $clock_pitch}]
}
spread_pins $block $west_groups $::env(PIN_LAYER_WEST) west \
  [expr {$row_bottom - $::env(MACRO_HALO) - 1.0}] [expr {$margin + 1.0}]

# REPORTS
report_design_area
write_db $build/2_floorplan.odb

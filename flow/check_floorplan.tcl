source flow/pin_order.tcl

set failures 0

proc report_item {passed item detail} {
  global failures
  if {$passed} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_text {box} {
  return [format "(%.3f %.3f %.3f %.3f)" [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}

# DESIGN
# A DEF stands in for both databases, as the fault case in tests/cases does.
set platform $::env(PLATFORM_DIR)
if {[info exists ::env(CHECK_DEF)]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $::env(MACRO_MASTERS) {
    read_lef $platform/lef/$macro.lef
  }
  read_def $::env(CHECK_DEF)
  set floorplan_block [ord::get_db_block]
} else {
  read_db $::env(CHECK_DB)
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN_DB)
  set floorplan_block [[$floorplan_db getChip] getBlock]
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# SETTINGS AGAINST THE TARGETS
report_item [expr {$::env(CORE_UTIL) == 52}] "setting CORE_UTIL" "$::env(CORE_UTIL)%, target 52%"
report_item [expr {$::env(CORE_ASPECT) == 1.5}] "setting CORE_ASPECT" "$::env(CORE_ASPECT), target 1.5"
set signal_top [lindex [split $::env(SIGNAL_LAYERS) -] end]
set clock_top [lindex [split $::env(CLOCK_LAYERS) -] end]
report_item [expr {$signal_top eq "M7" && $clock_top eq "M7"}] "routing layers" \
  "signals $::env(SIGNAL_LAYERS), clocks $::env(CLOCK_LAYERS), highest allowed M7"
report_item [expr {$::env(PDN_MESH_LAYERS) eq "M8 M9"}] "supply mesh layers" "$::env(PDN_MESH_LAYERS)"

# UTILIZATION AT FLOORPLAN
set dbu [$floorplan_block getDbUnitsPerMicron]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
set floorplan_core [$floorplan_block getCoreArea]
set core_area [expr {[$floorplan_core dx] * double([$floorplan_core dy]) / ($dbu * $dbu)}]
set utilization [expr {100.0 * $used / $core_area}]

# CORE OUTLINE
set width [microns [$core dx]]
set height [microns [$core dy]]
set aspect [expr {$height > 0 ? $width / $height : 0}]
report_item [expr {abs($aspect - 1.5) <= 0.01}] "core aspect" \
  [format "%.3f x %.3f um, %.3f:1, long side south" $width $height $aspect]
report_item [expr {[$die xMin] < [$core xMin] && [$die yMin] < [$core yMin] && \
  [$die xMax] > [$core xMax] && [$die yMax] > [$core yMax]}] "die around core" \
  "die [box_text $die], core [box_text $core]"

# MACROS
set row {}
set tags {}
set bad_orient {}
set outside {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$inst getOrient] ni {MX R180}} {
    lappend bad_orient "[$inst getName] [$inst getOrient]"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || \
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside "[$inst getName] [box_text $box]"
  }
  if {[$master getName] eq "fakeram_256x128"} {
    lappend row [list [$box xMin] $inst]
  } else {
    lappend tags $inst
  }
}
set row [lsort -integer -index 0 $row]
set macro_count [expr {[llength $row] + [llength $tags]}]
report_item [expr {$macro_count == 14}] "macro count" "$macro_count, planned 14"
report_item [expr {[llength $bad_orient] == 0}] "macro orientation" \
  [expr {[llength $bad_orient] ? [join $bad_orient ", "] : "every macro MX or R180"}]
report_item [expr {[llength $outside] == 0}] "macros inside core" \
  [expr {[llength $outside] ? [join $outside ", "] : "all inside"}]

# MACRO ROW
# West to east: R180 then MX in each pair, channel between, pairs back to back, ends flush.
set row_patterns [regexp -all -inline {\S+} $::env(MACRO_ROW)]
set problems {}
set channels {}
set backs {}
set slot 0
foreach entry $row {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  set pattern [lindex $row_patterns $slot]
  if {$pattern eq "" || ![regexp -- "^$pattern" [$inst getName]]} {
    lappend problems "slot $slot holds [$inst getName]"
  }
  if {[$inst getOrient] ne [expr {$slot % 2 ? "MX" : "R180"}]} {
    lappend problems "slot $slot stands [$inst getOrient]"
  }
  if {abs([microns [expr {[$core yMax] - [$box yMax]}]]) > 0.05} {
    lappend problems "slot $slot is [format %.3f [microns [expr {[$core yMax] - [$box yMax]}]]] um below the core top"
  }
  if {$slot > 0} {
    set gap [microns [expr {[$box xMin] - $previous_right}]]
    if {$slot % 2} {
      lappend channels [format %.3f $gap]
    } else {
      lappend backs [format %.3f $gap]
    }
  }
  set previous_right [$box xMax]
  incr slot
}
set channel_min $::env(MACRO_CHANNEL_MIN)
foreach gap $channels {
  if {$gap < $channel_min - 0.01 || $gap > 9.0} {
    lappend problems "channel of $gap um"
  }
}
set wide_backs 0
foreach gap $backs {
  if {$gap < 0.5} {
    lappend problems "pairs $gap um apart"
  } elseif {$gap > 1.5} {
    incr wide_backs
  }
}
# Only the gap between the validity pairs and the tile data banks may take up a wider core.
if {$wide_backs > 1 || ($wide_backs == 1 && [lindex $backs 1] <= 1.5)} {
  lappend problems "pair gaps $backs um"
}
if {[llength $row]} {
  set west [[lindex $row 0 1] getBBox]
  set east [[lindex $row end 1] getBBox]
  if {[$west xMin] != [$core xMin] || [$east xMax] != [$core xMax]} {
    lappend problems "row ends [box_text $west] [box_text $east] not flush with the core"
  }
}
report_item [expr {[llength $row] == 12 && [llength $problems] == 0}] "macro row" \
  [expr {[llength $problems] ? [join $problems ", "] : "12 macros, channels $channels um, pair gaps $backs um"}]

set problems {}
set row_bottom [expr {[llength $row] ? [[[lindex $row 0 1] getBBox] yMin] : [$core yMax]}]
foreach inst $tags {
  if {[[$inst getBBox] yMax] >= $row_bottom} {
    lappend problems "[$inst getName] is not below the macro row"
  }
}
report_item [expr {[llength $tags] == 2 && [llength $problems] == 0}] "tag macros" \
  [expr {[llength $problems] ? [join $problems ", "] : "[llength $tags] below the row"}]

# UTILIZATION
# A core held wide by the macro row, with channels at their minimum, may fall below the target.
set row_limited [expr {[llength $channels] && [lindex [lsort -real $channels] 0] >= $channel_min - 0.01 && \
  [lindex [lsort -real $channels] end] <= $channel_min + 0.05}]
set target $::env(CORE_UTIL)
report_item [expr {abs($utilization - $target) <= 2.0 || ($row_limited && $utilization < $target)}] \
  "utilization at floorplan" \
  [format "%.1f%% (cells, taps and macros over the core)%s" $utilization [expr {$row_limited ? ", held wide by the macro row" : ""}]]

# KEEP-OUTS
set halo [expr {round($::env(MACRO_HALO) * $dbu) - 1}]
set intruders 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach site_row [$block getRows] {
    set row_box [$site_row getBBox]
    if {[$row_box xMax] > [$box xMin] - $halo && [$row_box xMin] < [$box xMax] + $halo && \
        [$row_box yMax] > [$box yMin] - $halo && [$row_box yMin] < [$box yMax] + $halo} {
      incr intruders
    }
  }
}
report_item [expr {$intruders == 0 && [llength [$block getRows]] > 0}] "macro keep-outs" \
  "$intruders rows within $::env(MACRO_HALO) um of a macro"

# PINS
proc pin_centre {block name axis} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return ""
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {$axis eq "x"} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc check_edge {block side groups} {
  set die [$block getDieArea]
  set expected {}
  set missing {}
  foreach group $groups {
    foreach base $group {
      if {[catch {lappend expected {*}[group_pins $block [list $base]]}]} {
        lappend missing "$base missing"
      }
    }
  }
  set off_edge {}
  set placed {}
  foreach name $expected {
    set bterm [$block findBTerm $name]
    if {[llength [$bterm getBPins]] == 0} {
      lappend off_edge "$name unplaced"
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {$side eq "south" && [$box yMin] != [$die yMin]} {
      lappend off_edge $name
    }
    if {$side eq "west" && [$box xMin] != [$die xMin]} {
      lappend off_edge $name
    }
    lappend placed [list [pin_centre $block $name [expr {$side eq "south" ? "x" : "y"}]] $name]
  }
  set order [expr {$side eq "south" ? "-increasing" : "-decreasing"}]
  set sorted {}
  foreach entry [lsort -integer $order -index 0 $placed] {
    lappend sorted [lindex $entry 1]
  }
  set misplaced {}
  foreach want $expected have $sorted {
    if {$want ne $have && [llength $misplaced] < 3} {
      lappend misplaced "$have where $want belongs"
    }
  }
  set faults [concat [lrange $missing 0 4] [lrange $off_edge 0 4]]
  report_item [expr {[llength $missing] == 0 && [llength $off_edge] == 0}] "pins on $side edge" \
    [expr {[llength $faults] ? "[join $faults {, }] ([llength $missing] ports missing)" : "[llength $expected] pins"}]
  if {[llength $misplaced]} {
    report_item 0 "pin order $side" [join $misplaced ", "]
  } elseif {[llength $missing]} {
    report_item 0 "pin order $side" "ports missing"
  } else {
    report_item 1 "pin order $side" "planned order holds"
  }
  return $expected
}

set south [check_edge $block south [concat $south_west_groups [list $clock_pins] $south_east_groups]]
set west [check_edge $block west $west_groups]
set unplanned {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] ni $south && [$bterm getName] ni $west} {
    lappend unplanned [$bterm getName]
  }
}
report_item [expr {[llength $unplanned] == 0}] "every pin planned" \
  [expr {[llength $unplanned] ? [join [lrange $unplanned 0 9] ", "] : "no others"}]

set clock_ok 0
catch {
  set clock_x {}
  foreach name $clock_pins {
    lappend clock_x [pin_centre $block $name x]
  }
  set clock_x [lsort -integer $clock_x]
  set last_r [pin_centre $block [lindex [group_pins $block [lindex $south_west_groups end]] end] x]
  set first_aw [pin_centre $block [lindex [group_pins $block [lindex $south_east_groups 0]] 0] x]
  set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set clock_ok [expr {[lindex $clock_x 0] > $last_r && [lindex $clock_x end] < $first_aw && \
    abs(([lindex $clock_x 0] + [lindex $clock_x end]) / 2.0 - $middle) < 0.05 * [$die dx]}]
}
report_item $clock_ok "clock pins" "between R and AW, mid-south"

# LAYERS IN THE DATABASE
set top_signal 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
        set top_signal [expr {max($top_signal, [$layer getRoutingLevel])}]
      }
    }
  }
}
report_item [expr {$top_signal > 0 && $top_signal <= 7}] "signal pin layers" "highest M$top_signal"

set supply_layers {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  lappend supply_layers "$net_name [lsort -unique $layers]"
  set mesh_ok($net_name) [expr {"M8" in $layers && "M9" in $layers}]
}
report_item [expr {[info exists mesh_ok(VDD)] && $mesh_ok(VDD) && $mesh_ok(VSS)}] "supply mesh" [join $supply_layers "; "]

# SCAN
# A flop that keeps a plain master must have an asynchronous reset, which only reset synchronizers use.
set scan_flops 0
set plain {}
set asynchronous {}
set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
set enable_net [expr {$enable_port eq "NULL" ? "NULL" : [$enable_port getNet]}]
set wrong_enable {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    incr scan_flops
    set net [[$inst findITerm SE] getNet]
    while {$net ne "NULL" && $net ne $enable_net} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set net NULL
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq "NULL"} {
      lappend wrong_enable [$inst getName]
    }
  } elseif {[string match DFFASR* $name]} {
    lappend asynchronous [$inst getName]
  } elseif {[string match DFF* $name]} {
    lappend plain [$inst getName]
  }
}
report_item [expr {$scan_flops > 0 && [llength $plain] == 0}] "scan flops" \
  "$scan_flops scan flops, [llength $plain] plain, [llength $asynchronous] with asynchronous reset left out"
report_item [expr {$scan_flops > 0 && [llength $wrong_enable] == 0}] "scan enable" \
  [expr {[llength $wrong_enable] ? "[llength $wrong_enable] flops off $::env(SCAN_ENABLE_PORT), first [lindex $wrong_enable 0]" : "$scan_flops SE pins on $::env(SCAN_ENABLE_PORT)"}]

# VERDICT
if {$failures} {
  puts "floorplan check: $failures items failed"
  exit 1
}
puts "floorplan check: every item passed"

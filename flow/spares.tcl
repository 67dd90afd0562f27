set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set spare_tag [lindex [split [lindex $::env(SYNTH_VT) 0] V] 0]
set reach [expr {$::env(SPARE_REACH) * $dbu}]
set spare_report [open $::env(BUILD_DIR)/reports/4_spares.rpt w]

# REGION CELLS
# A cell belongs to the region whose unit prefix starts its name. Fixed cells (taps, the clock hub)
# and glue at the top level belong to none.
set region_cells {}
set region_flops {}
dict for {region prefixes} $::env(SPARE_REGIONS) {
  dict set region_cells $region {}
  dict set region_flops $region {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    continue
  }
  set name [$inst getName]
  dict for {region prefixes} $::env(SPARE_REGIONS) {
    foreach prefix $prefixes {
      if {[string match ${prefix}* $name]} {
        lassign [$inst getLocation] x y
        dict lappend region_cells $region [list $x $y]
        if {[string match SDFH* [$master getName]]} {
          dict lappend region_flops $region [list $x $y [[$inst findITerm CLK] getNet]]
        }
        break
      }
    }
  }
}
set logic_cells 0
dict for {region cells} $region_cells {
  if {![llength $cells] || ![llength [dict get $region_flops $region]]} {
    error "spares: region $region has no cells or no flops"
  }
  incr logic_cells [llength $cells]
}

# UNIT
set unit {}
foreach {cell count} $::env(SPARE_UNIT) {
  set master [$db findMaster ${cell}_ASAP7_75t_$spare_tag]
  if {$master eq "NULL"} {
    error "spares: no master ${cell}_ASAP7_75t_$spare_tag"
  }
  lappend unit $master $count
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_$spare_tag]

# CLUSTERS
# Each region's cells are grouped by k-means on a sample of their placed locations, and each group
# gets a cluster. The count of groups is the smallest, found by bisection, that brings SPARE_COVER
# percent of the sample within reach of a cluster of the region. A cluster's target is the sampled
# cell nearest its group's centre, so no target falls on a macro or in an empty gap.
proc nearest {x y targets} {
  set best 0
  set best_distance ""
  set index 0
  foreach target $targets {
    set distance [expr {hypot($x - [lindex $target 0], $y - [lindex $target 1])}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best $best_distance]
}

proc spare_kmeans {points count} {
  set sorted [lsort -real -index 0 $points]
  set step [expr {max(1, [llength $points] / $count)}]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [lindex $sorted [expr {min([llength $points] - 1, $index * $step + $step / 2)}]]
  }
  for {set round 0} {$round < 12} {incr round} {
    set sums [lrepeat $count {0.0 0.0 0}]
    foreach point $points {
      set best [lindex [nearest {*}$point $centres] 0]
      lassign [lindex $sums $best] sum_x sum_y members
      lset sums $best [list [expr {$sum_x + [lindex $point 0]}] [expr {$sum_y + [lindex $point 1]}] [incr members]]
    }
    set centres {}
    foreach sum $sums {
      lassign $sum sum_x sum_y members
      if {$members} {
        lappend centres [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]]
      }
    }
    set count [llength $centres]
  }
  set targets {}
  foreach centre $centres {
    set best ""
    set best_distance 0
    foreach point $points {
      set distance [expr {hypot([lindex $point 0] - [lindex $centre 0], [lindex $point 1] - [lindex $centre 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $point
        set best_distance $distance
      }
    }
    lappend targets $best
  }
  return [lsort -unique $targets]
}

set layout {}
dict for {region cells} $region_cells {
  set step [expr {max(1, [llength $cells] / 1500)}]
  set sample {}
  for {set index 0} {$index < [llength $cells]} {incr index $step} {
    lappend sample [lindex $cells $index]
  }
  set low 1
  set high 64
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    set targets [spare_kmeans $sample $middle]
    set covered 0
    foreach point $sample {
      if {[lindex [nearest {*}$point $targets] 1] <= $reach} {
        incr covered
      }
    }
    if {100.0 * $covered / [llength $sample] >= $::env(SPARE_COVER)} {
      set high $middle
    } else {
      set low [expr {$middle + 1}]
    }
  }
  dict set layout $region [spare_kmeans $sample $low]
}

# Logic that lies beyond reach of every cluster, mostly the thin ends of the macro channels, gets
# clusters of its own until SPARE_FILL percent of a sample of all logic is within reach. Each new
# cluster goes on the uncovered cell that has the most uncovered cells within reach, and takes
# that cell's region.
set step [expr {max(1, $logic_cells / 6000)}]
set uncovered {}
set all_targets [concat {*}[dict values $layout]]
set sampled 0
dict for {region cells} $region_cells {
  for {set index 0} {$index < [llength $cells]} {incr index $step} {
    set cell [lindex $cells $index]
    incr sampled
    if {[lindex [nearest {*}$cell $all_targets] 1] > $reach} {
      lappend uncovered [list {*}$cell $region]
    }
  }
}
while {100.0 * ($sampled - [llength $uncovered]) / $sampled < $::env(SPARE_FILL)} {
  set best ""
  set best_count 0
  foreach cell $uncovered {
    set count 0
    foreach other $uncovered {
      if {hypot([lindex $cell 0] - [lindex $other 0], [lindex $cell 1] - [lindex $other 1]) <= $reach} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best $cell
      set best_count $count
    }
  }
  lassign $best x y region
  dict lappend layout $region [list $x $y]
  set left {}
  foreach other $uncovered {
    if {hypot($x - [lindex $other 0], $y - [lindex $other 1]) > $reach} {
      lappend left $other
    }
  }
  set uncovered $left
}

# UNITS
# A region takes SPARE_SHARE percent of its cells in units, and at least one unit for each of its
# clusters. The units go to the clusters in proportion to the cells nearest each, by largest
# remainder.
set unit_cells 0
foreach {master count} $unit {
  incr unit_cells $count
}
set clusters {}
dict for {region targets} $layout {
  set cells [dict get $region_cells $region]
  set members [lrepeat [llength $targets] 0]
  foreach cell $cells {
    set index [lindex [nearest {*}$cell $targets] 0]
    lset members $index [expr {[lindex $members $index] + 1}]
  }
  set total [expr {max([llength $targets], round([llength $cells] * $::env(SPARE_SHARE) / 100.0 / $unit_cells))}]
  set units {}
  set remainders {}
  set given 0
  foreach count $members {
    set exact [expr {double($total) * $count / [llength $cells]}]
    lappend units [expr {max(1, int($exact))}]
    lappend remainders [list [expr {$exact - int($exact)}] [llength $remainders]]
    incr given [lindex $units end]
  }
  foreach entry [lsort -real -decreasing -index 0 $remainders] {
    if {$given >= $total} {
      break
    }
    set index [lindex $entry 1]
    lset units $index [expr {[lindex $units $index] + 1}]
    incr given
  }
  foreach target $targets count $members count_units $units {
    lappend clusters [list $region {*}$target $count $count_units]
  }
}

# CLUSTER NAMES
# A cluster is named by its region and the row and column of its target on a 10 um grid, counted
# from the core's lower left corner.
set core [$block getCoreArea]
set named {}
foreach cluster $clusters {
  lassign $cluster region x y
  set row [expr {int(($y - [$core yMin]) / (10 * $dbu))}]
  set column [expr {int(($x - [$core xMin]) / (10 * $dbu))}]
  while {[dict exists $named [string tolower $region]_r${row}c$column]} {
    incr column
  }
  dict set named [string tolower $region]_r${row}c$column $cluster
}

# FREE SITES
# Spares are fixed before detailed placement, so they only avoid the cells that are fixed already
# (taps, the clock hub) and each other. The placed cells around them move at legalization.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# STRAP COLUMNS
# The via stacks from the M2 rails to each M5 strap block the pins of a small cell placed right
# beneath the strap: in the ECO trials a hold buffer there kept a spacing violation to VSS on M3
# through 20 router iterations, and a patch's two rerouted nets on cells there stopped after three
# attempts (run eco_bypass_trial2). Spares are what an ECO reroutes, so they keep SPARE_STRAP_PAD
# clear of each M5 strap, as the ECO rounds' new cells do.
set strap_pad [expr {round($::env(SPARE_STRAP_PAD) * $dbu)}]
set strap_spans {}
foreach supply {VDD VSS} {
  set supply_net [$block findNet $supply]
  if {$supply_net eq "NULL"} {
    error "spares: no $supply net"
  }
  foreach swire [$supply_net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDY] > [$box getDX]} {
        lappend strap_spans [list [expr {[$box xMin] - $strap_pad}] [expr {[$box xMax] + $strap_pad}] \
          [$box yMin] [$box yMax]]
      }
    }
  }
}
if {![llength $strap_spans]} {
  error "spares: no M5 strap found"
}
dict for {row_y segments} $rows {
  foreach span $strap_spans {
    lassign $span x_min x_max y_min y_max
    if {$y_min < $row_y + $row_height && $y_max > $row_y} {
      dict lappend taken $row_y [list $x_min $x_max]
    }
  }
}
puts "spares: [llength $strap_spans] M5 strap columns kept clear by [expr {double($strap_pad) / $dbu}] um"

proc free_site {target_x target_y width row_order} {
  global rows taken row_height
  set best ""
  set best_distance 0
  foreach row_y $row_order {
    set rise [expr {abs($row_y + $row_height / 2 - $target_y)}]
    if {$best ne "" && $rise >= $best_distance} {
      break
    }
    set blocked [expr {[dict exists $taken $row_y] ? [lsort -integer -index 0 [dict get $taken $row_y]] : {}}]
    foreach segment [dict get $rows $row_y] {
      lassign $segment row_min row_max site orient
      set start $row_min
      foreach span [concat $blocked [list [list $row_max $row_max]]] {
        lassign $span span_min span_max
        set end [expr {min($span_min, $row_max)}]
        set low [expr {$row_min + (($start - $row_min + $site - 1) / $site) * $site}]
        set high [expr {$row_min + (($end - $width - $row_min) / $site) * $site}]
        if {$high >= $low} {
          set x [expr {$row_min + ((int($target_x - $width / 2.0) - $row_min) / $site) * $site}]
          set x [expr {min($high, max($low, $x))}]
          set distance [expr {abs($x + $width / 2.0 - $target_x) + $rise}]
          if {$best eq "" || $distance < $best_distance} {
            set best [list $x $row_y $orient]
            set best_distance $distance
          }
        }
        set start [expr {max($start, $span_max)}]
      }
    }
  }
  return $best
}

# CELLS
# Each flop takes the clock net of the nearest register of its region, and joins that clock's
# chain when the chains are stitched. Its scan input waits on scan_tie_low like every other flop.
set enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set scan_tie [$block findNet scan_tie_low]
if {$enable_net eq "NULL" || $scan_tie eq "NULL"} {
  error "spares: scan enable net or scan_tie_low not found"
}
$scan_tie setDoNotTouch 0
set untouchable {}
puts $spare_report [format "%-16s %-6s %9s %9s %8s %6s %6s  %s" cluster region x_um y_um members units cells "flop clock"]
set spare_count 0
dict for {cluster_name cluster} $named {
  lassign $cluster region target_x target_y members units

  # A cluster with no register of its region within reach, as in the macro channels, gets no
  # flops. A flop there would be a lone sink far from the rest of its tree (up to 76 um from the
  # nearest register on its clock in the first placement of run spares).
  set clock ""
  set clock_distance 0
  foreach flop [dict get $region_flops $region] {
    lassign $flop x y net
    set distance [expr {hypot($x - $target_x, $y - $target_y)}]
    if {$clock eq "" || $distance < $clock_distance} {
      set clock $net
      set clock_distance $distance
    }
  }
  if {$clock_distance > $reach} {
    set clock ""
  }

  set cells {}
  set loads {}
  set counts {}
  for {set copy 0} {$copy < $units} {incr copy} {
    foreach {master count} $unit {
      set type [string tolower [regsub {x[0-9p]+_ASAP7_75t_.*$} [$master getName] {}]]
      if {$type eq "sdfh"} {
        set type dff
      }
      if {$type eq "dff" && $clock eq ""} {
        continue
      }
      for {set index 0} {$index < $count} {incr index} {
        set number [expr {[dict exists $counts $type] ? [dict get $counts $type] : 0}]
        dict set counts $type [expr {$number + 1}]
        set inst [odb::dbInst_create $block $master spare_${cluster_name}_${type}_$number]
        lappend cells $inst
        if {$type eq "dff"} {
          [$inst findITerm CLK] connect $clock
          [$inst findITerm SE] connect $enable_net
          [$inst findITerm SI] connect $scan_tie
          [$inst findITerm QN] connect [odb::dbNet_create $block spare_${cluster_name}_${type}_${number}_qn]
          lappend loads [$inst findITerm D]
        } else {
          lappend untouchable $inst
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              lappend loads $iterm
            }
          }
        }
      }
    }
  }

  set ties [expr {int(ceil([llength $loads] / double($::env(SPARE_TIE_LOADS))))}]
  for {set index 0} {$index < $ties} {incr index} {
    set tie [odb::dbInst_create $block $tie_master spare_${cluster_name}_tielo_$index]
    set net [odb::dbNet_create $block spare_${cluster_name}_tie_$index]
    [$tie findITerm L] connect $net
    foreach iterm [lrange $loads [expr {$index * $::env(SPARE_TIE_LOADS)}] \
        [expr {($index + 1) * $::env(SPARE_TIE_LOADS) - 1}]] {
      $iterm connect $net
    }
    lappend untouchable $tie $net
    lappend cells $tie
  }

  # PLACE THE CLUSTER
  # Widest cells first, each on the free site nearest the target.
  set row_order [lsort -command [list apply {{target a b} {
    set distance_a [expr {abs($a - $target)}]
    set distance_b [expr {abs($b - $target)}]
    expr {$distance_a < $distance_b ? -1 : ($distance_a > $distance_b ? 1 : $a - $b)}
  }} $target_y] [dict keys $rows]]
  set by_width {}
  foreach inst $cells {
    lappend by_width [list [[$inst getMaster] getWidth] [$inst getName] $inst]
  }
  foreach entry [lsort -integer -decreasing -index 0 [lsort -index 1 $by_width]] {
    lassign $entry width name inst
    set site [free_site $target_x $target_y $width $row_order]
    if {$site eq ""} {
      error "spares: no free site for $name"
    }
    lassign $site x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + $width}]]
  }

  puts $spare_report [format "%-16s %-6s %9.2f %9.2f %8d %6d %6d  %s" $cluster_name $region \
    [expr {double($target_x) / $dbu}] [expr {double($target_y) / $dbu}] $members $units [llength $cells] \
    [expr {$clock eq "" ? "none" : [$clock getName]}]]
  incr spare_count [llength $cells]
}

# DONT TOUCH
# Gates and tie cells are dont_touch with their tie nets, so the tie-cell step, repair and
# repair_tie_fanout leave them alone. The flag also stops global_connect and any later change of
# their pins, so it comes last. Flops stay free of it, since it stops the tree builder.
global_connect
foreach object $untouchable {
  $object setDoNotTouch 1
}
$scan_tie setDoNotTouch 1

# COVERAGE
# Distance from every cell of a region to the nearest cluster of the same region, and of any region.
set all_targets {}
dict for {cluster_name cluster} $named {
  lappend all_targets [lrange $cluster 1 2]
}
set summary {}
dict for {region cells} $region_cells {
  set targets {}
  dict for {cluster_name cluster} $named {
    if {[lindex $cluster 0] eq $region} {
      lappend targets [lrange $cluster 1 2]
    }
  }
  set own {}
  set any {}
  foreach cell $cells {
    lappend own [expr {[lindex [nearest {*}$cell $targets] 1] / $dbu}]
    lappend any [expr {[lindex [nearest {*}$cell $all_targets] 1] / $dbu}]
  }
  set line [format "%-4s %6d cells %3d clusters" $region [llength $cells] [llength $targets]]
  foreach {label distances} [list "own region" $own "any region" $any] {
    set distances [lsort -real $distances]
    set outside 0
    foreach distance $distances {
      if {$distance > $::env(SPARE_REACH)} {
        incr outside
      }
    }
    append line [format ", %s: 99%% within %.1f um, worst %.1f um, %d cells beyond %s um" $label \
      [lindex $distances [expr {int(0.99 * ([llength $distances] - 1))}]] [lindex $distances end] $outside $::env(SPARE_REACH)]
  }
  lappend summary $line
}
puts $spare_report ""
puts $spare_report [join $summary "\n"]
puts $spare_report [format "%d spare cells in %d clusters, %.2f%% of %d logic cells" $spare_count [dict size $named] \
  [expr {100.0 * $spare_count / $logic_cells}] $logic_cells]
close $spare_report
puts "spares: $spare_count cells in [dict size $named] clusters"

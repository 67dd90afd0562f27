source flow/corners.tcl

set build $::env(BUILD_DIR)
set reports $build/reports
read_db $build/4_place.odb
set block [ord::get_db_block]
set db [ord::get_db]

# CONSTRAINTS
# The tree is built on ideal clocks. Scan enable is left free in this session so that the shift
# paths into every scan input get hold repair, while test_mode stays at 0.
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]

# PARASITICS
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $::env(PDN_M8_RES)
set_layer_rc -layer M9 -resistance $::env(PDN_M9_RES)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(PLACE_DONT_USE)

# BRANCHES
# core_clk has five branches (the four gated regions and the ungated one) and fab_clk two (behind
# its gate and ungated), each balanced within its clock. The trunk from the mux to the hub buffer
# and the hub net that feeds the four gates are left as they are. reg_clk gets a plain tree.
proc driver_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}
proc new_buffer {block master name location input output} {
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}
proc new_clock_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

set branches {}
foreach region {fc bl wb rc} {
  dict set branches $region [driver_net [$block findInst u_clock_control.u_${region}_gate.u_icg] GCLK]
}
dict set branches ungated [$block findNet core_clk_ungated]

set fab_gate [$block findInst u_axi_bridge.u_fab_gate.u_icg]
set fab_root [driver_net [$block findInst u_fab_clk_mux.u_mux] Y]
set fab_ungated [new_clock_net $block fab_clk_ungated]
foreach iterm [$fab_root getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $fab_gate} {
    $iterm connect $fab_ungated
  }
}
new_buffer $block [$db findMaster $::env(UNGATED_BUFFER)] u_fab_clock_ungated_buffer [$fab_gate getLocation] \
  $fab_root $fab_ungated
dict set branches fab [driver_net $fab_gate GCLK]
dict set branches fab_ungated $fab_ungated
set clock_of {fc core bl core wb core rc core ungated core fab fab fab_ungated fab}

set reg_root [driver_net [$block findInst u_reg_clk_mux.u_mux] Y]
foreach net [list {*}[dict values $branches] $reg_root] {
  if {$net eq "NULL"} {
    error "cts: a clock root net was not found"
  }
}

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well before their registers.
# Their clock pins come off the net now and go onto the leaf net nearest each of them afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  set branch ""
  dict for {region branch_net} $branches {
    if {$branch_net eq $net} {
      set branch $region
    }
  }
  if {$branch eq ""} {
    error "cts: macro [$inst getName] is not on a clock branch"
  }
  lappend macro_clocks $iterm $branch
  $iterm disconnect
}

# TRUNK
# The trunk and hub nets take double spacing. Double width is an even multiple of the minimum
# width, which the deck forbids on M4 to M7 (route_hub).
create_ndr -name clock_trunk_spaced -spacing {*2}
foreach name {core_clk_root core_clk_hub} {
  assign_ndr -ndr clock_trunk_spaced -net $name
}
foreach name {core_clk_root core_clk_hub core_clk_ungated} {
  [$block findNet $name] setSigType CLOCK
}

# ARMS
# Each branch is split into groups of sinks by location (k-means), and every group gets an arm of
# its own: a driver beside the gate at the hub and repeaters on the straight line to the group's
# centre, where the tree builder starts a leaf tree. The leaf trees stay small, so their latency
# and skew stay inside the budget, and the arms are balanced below.
proc kmeans {points count} {
  set step [expr {max(1, [llength $points] / $count)}]
  set sorted [lsort -real -index 0 $points]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [lindex $sorted [expr {$index * $step + $step / 2}]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set assignment {}
    set sums [lrepeat $count {0.0 0.0 0}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance ""
      set index 0
      foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lappend assignment $best
      lassign [lindex $sums $best] sum_x sum_y members
      lset sums $best [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr members]]
    }
    set centres {}
    foreach sum $sums {
      lassign $sum sum_x sum_y members
      lappend centres [list [expr {$sum_x / max(1, $members)}] [expr {$sum_y / max(1, $members)}]]
    }
  }
  return [list $assignment $centres]
}

set dbu [$block getDbUnitsPerMicron]
set driver_master [$db findMaster $::env(CTS_ARM_DRIVER)]
set arm_master [$db findMaster $::env(CTS_ARM_BUFFER)]
set groups {}
dict for {region root} $branches {
  set hub [[[$root getFirstOutput] getInst] getLocation]
  set sinks {}
  set points {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
      lappend points [[$iterm getInst] getLocation]
    }
  }
  set count [expr {max(1, int(ceil([llength $sinks] / double($::env(CTS_GROUP_SINKS)))))}]
  lassign [kmeans $points $count] assignment centres
  for {set group 0} {$group < $count} {incr group} {
    set name ${region}_$group
    set arm [new_clock_net $block clock_arm_$name]
    new_buffer $block $driver_master u_clock_arm_$name $hub $root $arm
    lassign $hub hub_x hub_y
    lassign [lindex $centres $group] centre_x centre_y
    set length [expr {(abs($centre_x - $hub_x) + abs($centre_y - $hub_y)) / double($dbu)}]
    set repeaters [expr {int($length / $::env(CTS_ARM_REPEAT))}]
    for {set index 1} {$index <= $repeaters} {incr index} {
      set fraction [expr {double($index) / ($repeaters + 1)}]
      set location [list [expr {int($hub_x + $fraction * ($centre_x - $hub_x))}] \
        [expr {int($hub_y + $fraction * ($centre_y - $hub_y))}]]
      set next [new_clock_net $block clock_arm_${name}_$index]
      new_buffer $block $arm_master u_clock_arm_${name}_$index $location $arm $next
      set arm $next
    }
    foreach iterm $sinks member $assignment {
      if {$member == $group} {
        $iterm connect $arm
      }
    }
    dict set groups $name [list $region [$block findNet clock_arm_$name] $arm]
  }
}
set tree_nets {}
dict for {name group} $groups {
  lappend tree_nets [[lindex $group 2] getName]
}
lappend tree_nets [$reg_root getName]

# CLOCK TREE
clock_tree_synthesis \
  -clk_nets $tree_nets \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -balance_levels \
  -apply_ndr none \
  -repair_clock_nets

# TREE WALK
# A branch's leaf nets are the nets below its root that reach a register clock pin.
proc is_tree_buffer {inst} {
  return [regexp {^(BUF|CKINV|INV|HB)} [[$inst getMaster] getName]]
}
proc branch_nets {root} {
  set nets [list $root]
  set index 0
  while {$index < [llength $nets]} {
    set net [lindex $nets $index]
    incr index
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_tree_buffer $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $nets
}
proc branch_sinks {root} {
  set sinks {}
  foreach net [branch_nets $root] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![is_tree_buffer $inst]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# MACROS ONTO THE TREE
# Each SRAM clock pin gets a buffer of its own, driven from the net that feeds the nearest leaf
# buffer of its region, so it is clocked with the registers around it.
set macro_master [$db findMaster $::env(CTS_MACRO_BUFFER)]
foreach {iterm branch} $macro_clocks {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach net [branch_nets [dict get $branches $branch]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
      continue
    }
    set leaf 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![is_tree_buffer [$load getInst]]} {
        set leaf 1
      }
    }
    if {!$leaf} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [[[$driver getInst] findITerm A] getNet]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf net for [[$iterm getInst] getName]"
  }
  set name [string map {\\ {} . _ [ _ ] _} [[$iterm getInst] getName]]
  set clock [new_clock_net $block clock_macro_$name]
  new_buffer $block $macro_master u_clock_macro_$name [list [expr {int($pin_x)}] [expr {int($pin_y)}]] $best $clock
  $iterm connect $clock
}

# PROPAGATED CLOCKS
# Port budgets follow the tree's mean arrival once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
estimate_parasitics -placement

# ARM BALANCING
# Each group's tree is built alone, so their mean arrivals differ. Delay buffers go in front of the
# arm drivers of the earlier groups until every group mean is within the step of the latest group
# of its clock as first built. The target stays fixed, since a chase after an overshooting group
# never ends; the step is half a delay stage.
proc group_arrivals {root} {
  set arrivals {}
  foreach iterm [branch_sinks $root] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [lsort -real $arrivals]
}
proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set balance_log [open $reports/5_cts_balance.rpt w]
set delay_master $driver_master
set added 0
set target {}
for {set round 0} {$round < $::env(CTS_BALANCE_ROUNDS)} {incr round} {
  set means {}
  dict for {name group} $groups {
    set arrivals [group_arrivals [lindex $group 1]]
    dict set means $name [mean $arrivals]
    puts $balance_log [format "round %2d %-10s sinks %5d min %6.1f mean %6.1f max %6.1f ps" $round $name \
      [llength $arrivals] [lindex $arrivals 0] [mean $arrivals] [lindex $arrivals end]]
  }
  if {$round == 0} {
    dict for {name group} $groups {
      set clock [dict get $clock_of [lindex $group 0]]
      if {![dict exists $target $clock] || [dict get $means $name] > [dict get $target $clock]} {
        dict set target $clock [dict get $means $name]
      }
    }
  }
  set moved 0
  dict for {name group} $groups {
    set clock [dict get $clock_of [lindex $group 0]]
    if {[dict get $target $clock] - [dict get $means $name] > $::env(CTS_BALANCE_STEP)} {
      # The delay goes in front of the arm driver and is the driver's own cell, so the gate sees the
      # same load and the arm keeps its driver.
      set driver [[[lindex $group 1] getFirstOutput] getInst]
      set input [$driver findITerm A]
      set delayed [new_clock_net $block clock_delay_$added]
      new_buffer $block $delay_master u_clock_delay_$added [$driver getLocation] [$input getNet] $delayed
      $input connect $delayed
      incr added
      incr moved
    }
  }
  if {!$moved} {
    break
  }
  estimate_parasitics -placement
}
puts $balance_log "delay buffers added $added"

# LEAF BALANCING
# The tree builder hangs some sinks of a group a level or two above the rest. In route_fix the
# ring-control group rc_1 (264 sinks) spread from 290.2 to 344.9 ps at this stage, and its flop
# access_wdata[105], on a leaf net two levels below the arm, arrived 51 ps before the branch's mean
# at sign-off, which set the core_clk skew. Each leaf net whose register sinks arrive on average
# more than the leaf step before their clock's target gets a delay buffer in front of those sinks,
# a round at a time. Tree buffers on the same net keep their place. SRAM clock pins are left to the
# SRAM step below: delayed here, two of them went from 38.7 ps before the target to 27.4 and 18.1 ps
# after it (run leaf_try).
proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![is_tree_buffer [$iterm getInst]] && ![string match ICG* [$master getName]] \
        && ![$master isBlock]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}
set leaf_master [$db findMaster $::env(CTS_LEAF_BUFFER)]
set leaf_added 0
for {set round 0} {$round < $::env(CTS_BALANCE_ROUNDS)} {incr round} {
  set moved 0
  dict for {name group} $groups {
    set clock [dict get $clock_of [lindex $group 0]]
    foreach net [branch_nets [lindex $group 1]] {
      set sinks [leaf_sinks $net]
      if {[llength $sinks] == 0} {
        continue
      }
      set arrivals {}
      set sum_x 0
      set sum_y 0
      foreach iterm $sinks {
        lappend arrivals [pin_arrival $iterm]
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set early [expr {[dict get $target $clock] - [mean $arrivals]}]
      if {$early <= $::env(CTS_LEAF_STEP)} {
        continue
      }
      set count [llength $sinks]
      set delayed [new_clock_net $block clock_leaf_delay_$leaf_added]
      new_buffer $block $leaf_master u_clock_leaf_delay_$leaf_added \
        [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] $net $delayed
      foreach iterm $sinks {
        $iterm connect $delayed
      }
      puts $balance_log [format "round %2d %-10s leaf net %-40s %3d sinks %6.1f ps before the target" $round $name \
        [$net getName] $count $early]
      incr leaf_added
      incr moved
    }
  }
  if {!$moved} {
    break
  }
  estimate_parasitics -placement
}
puts $balance_log "leaf delay buffers added $leaf_added"
dict for {name group} $groups {
  set arrivals [group_arrivals [lindex $group 1]]
  puts $balance_log [format "after leaf balancing %-10s sinks %5d min %6.1f mean %6.1f max %6.1f ps" $name \
    [llength $arrivals] [lindex $arrivals 0] [mean $arrivals] [lindex $arrivals end]]
}

# REG_CLK LATENCY
# In shift mode scan_clk drives all three trees, and the register port's flops were clocked about
# 190 ps before ring control's (route_shift). Every register write path then took that much hold
# delay, which broke the functional crossing bound at the slow corner and was partly removed by the
# setup repair at global route. The reg_clk tree takes delay buffers at its root instead, until its
# mean arrival is within the step of the core_clk target. reg_clk has a 10 ns period and its
# crossings are bounded without clock latency, so the functional mode loses nothing.
set reg_mux [$block findInst u_reg_clk_mux.u_mux]
set reg_added 0
while {$reg_added < $::env(CTS_REG_DELAY_MAX)} {
  set reg_mean [mean [group_arrivals $reg_root]]
  puts $balance_log [format "reg_clk delay buffers %2d mean %6.1f ps against the target %6.1f ps" $reg_added \
    $reg_mean [dict get $target core]]
  if {[dict get $target core] - $reg_mean <= $::env(CTS_BALANCE_STEP)} {
    break
  }
  set loads {}
  foreach iterm [$reg_root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set delayed [new_clock_net $block clock_reg_delay_$reg_added]
  new_buffer $block $delay_master u_clock_reg_delay_$reg_added [$reg_mux getLocation] $reg_root $delayed
  foreach iterm $loads {
    $iterm connect $delayed
  }
  incr reg_added
  estimate_parasitics -placement
}

# SRAM CLOCK PINS
# An SRAM buffer and its wire come after a leaf level, so the SRAM is clocked late. Each buffer's
# input moves up the tree, a level at a time, while that brings the pin nearer its clock's target.
foreach {iterm branch} $macro_clocks {
  set target_arrival [dict get $target core]
  set buffer [[[$iterm getNet] getFirstOutput] getInst]
  set input [$buffer findITerm A]
  set late [expr {[pin_arrival $iterm] - $target_arrival}]
  while {$late > $::env(CTS_BALANCE_STEP)} {
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]] || \
        [string match u_clock_arm_* [[$driver getInst] getName]]} {
      break
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    set gain [expr {[pin_arrival $driver] - [pin_arrival [$parent getFirstOutput]]}]
    if {$late - $gain < -$::env(CTS_BALANCE_STEP)} {
      break
    }
    $input connect $parent
    set late [expr {$late - $gain}]
  }
  estimate_parasitics -placement
  puts $balance_log [format "%-40s %6.1f ps against the target %6.1f ps" [[$iterm getInst] getName] \
    [pin_arrival $iterm] $target_arrival]
}
close $balance_log

# LEGALIZE
detailed_placement
estimate_parasitics -placement

# REPAIR
# Hold is repaired at both corners with a margin, and setup at the slow corner.
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# CLOCK MUX SELECTS
# Each clock mux inverts test_mode in a cell of its own. By this point the reg_clk mux has moved to
# the reg_clk pin, while its inverter stayed beside the two muxes at the south pins, and the INVx1
# output then crossed the core and broke the slew limit at the mux (route_hub, route_shift). Each
# inverter moves onto its mux, and the legalization below puts it in the nearest free site.
foreach mux {u_core_clk_mux u_fab_clk_mux u_reg_clk_mux} {
  set inverter [$block findInst $mux.u_select_inv]
  set mux_cell [$block findInst $mux.u_mux]
  if {$inverter eq "NULL" || $mux_cell eq "NULL"} {
    error "cts: the select inverter or the cell of $mux was not found"
  }
  $inverter setLocation {*}[$mux_cell getLocation]
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build/5_cts.odb

# REPORTS
source flow/report_timing.tcl
report_stage 5_cts

# ECO ROUND ON THE ROUTED DATABASE
# One round in one mode (ECO_MODE func or shift), since a session holds one mode's constraints.
# The routed database is extracted and timed; where the mode has setup, hold or slew misses they
# are repaired, only new, resized and rewired cells move, the wires of every net whose pins changed
# are removed, and the router completes them. A round that finds nothing to repair writes the
# database unchanged.
# A round takes three sessions (ECO_PHASE): repair, route and report. The router runs in a session
# of its own, without constraints, parasitics or the timing graph: in trial_base's functional round,
# routed in the repair session, the router's second iteration passed 42 GB within 22 s and the
# session was stopped by the kernel at 49 GB, where the same router step in a session of its own
# had stayed under 18 GB (run eco_route).
set build $::env(BUILD_DIR)
set reports $build/reports
set mode $::env(ECO_MODE)
set stage $::env(ECO_STAGE)
set phase $::env(ECO_PHASE)
source flow/eco_route.tcl

# ROUTE AND REPORT SESSIONS
# The repair session leaves ${stage}_repair.odb only when it changed the database. The route session
# runs one session for each router pass on ${stage}_routing.odb, then one that compares the wires.
set repaired $build/${stage}_repair.odb
set routing $build/${stage}_routing.odb
set guide_file $build/${stage}_guides.txt
set digests $build/${stage}_wires.txt
set attempts_file $build/${stage}_attempts.txt
set boxes_file $build/${stage}_boxes.txt
if {$phase eq "route"} {
  if {![file exists $repaired]} {
    exit
  }
  file copy -force $repaired $routing
  file delete -force $digests $attempts_file $boxes_file $build/${stage}_done
  set pass_log $::env(BUILD_DIR)/logs/${stage}_passes.log
  file delete -force $pass_log
  for {set pass 1} {$pass <= $::env(ECO_PASS_LIMIT)} {incr pass} {
    set ::env(ECO_PHASE) pass
    set ::env(ECO_PASS) $pass
    exec openroad -no_init -no_splash -exit -threads $::env(ECO_THREADS) flow/eco.tcl >>& $pass_log
    if {[file exists $build/${stage}_done]} {
      break
    }
  }
  if {![file exists $build/${stage}_done]} {
    error "eco: nets still to route after $::env(ECO_PASS_LIMIT) router passes"
  }
  set ::env(ECO_PHASE) check
  exec openroad -no_init -no_splash -exit -threads $::env(ECO_THREADS) flow/eco.tcl >>& $pass_log
  exit
}

# ONE ROUTER PASS
if {$phase eq "pass"} {
  set_thread_count $::env(ECO_THREADS)
  set log [open $reports/${stage}.rpt a]
  read_db $routing
  set pass $::env(ECO_PASS)
  eco_mark $log "pass $pass: read_db"
  set block [ord::get_db_block]
  if {$pass == 1} {
    file delete -force $build/${stage}_done
    eco_write_digests $block $digests
    eco_write_boxes $block $boxes_file
    set bare {}
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getGuides]] == 0 && \
          [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend bare [$net getName]
      }
    }
    if {[llength $bare] > 0} {
      error "eco: [llength $bare] nets have neither wires nor guides: [lrange $bare 0 9]"
    }
    eco_mark $log "wire digests"
  }
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  # ATTEMPTS
  # A net is routed at most ECO_ROUTE_ROUNDS times. A pass of nets that were routed before takes
  # more router iterations, and their violations release their neighbours (eco_route_pass).
  set attempts {}
  if {[file exists $attempts_file]} {
    set file [open $attempts_file]
    set attempts [read $file]
    close $file
  }
  lassign [eco_route_pass $block $guide_file [eco_read_boxes $boxes_file] $log $reports/${stage}_drc_$pass.rpt \
    $::env(ECO_TILE) $::env(ECO_MARGIN) \
    $::env(ECO_REACH) $::env(ECO_ROUTE_ITER) $::env(ECO_NEIGHBOUR) $attempts] members violations redo

  foreach name $redo {
    dict incr attempts $name
    if {[dict get $attempts $name] >= $::env(ECO_ROUTE_ROUNDS)} {
      error "eco: $name still in a violation after [dict get $attempts $name] router passes"
    }
  }
  set file [open $attempts_file w]
  puts $file $attempts
  close $file
  puts $log [format "pass %d: %d nets routed, %d violations, %d nets to route again" $pass [llength $members] \
    $violations [llength $redo]]
  write_db $routing
  set left 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getGuides]] > 0} {
      incr left
    }
  }
  if {$left == 0} {
    close [open $build/${stage}_done w]
  }
  eco_mark $log "pass $pass written, $left nets left"
  close $log
  exit
}

# WIRE CHECK
if {$phase eq "check"} {
  set log [open $reports/${stage}.rpt a]
  read_db $routing
  set block [ord::get_db_block]
  lassign [eco_changed_digests $block $digests] count changed
  puts $log [format "wires of untouched nets changed: %d of %d" [llength $changed] $count]
  if {[llength $changed] > 0} {
    puts $log "untouched nets with changed wires: [lrange $changed 0 19]"
  }

  # GUIDES BACK
  # Held nets lose their guides for a pass, so every net without guides gets its guides of the
  # round's start back, for the next round.
  set bare {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getGuides]] == 0} {
      dict set bare [$net getName] $net
    }
  }
  set saved [eco_guide_names $guide_file]
  set restore [dict filter $bare script {name net} {dict exists $saved $name}]
  eco_restore_guides $guide_file $restore
  puts $log [format "guides restored on %d nets" [dict size $restore]]
  close $log
  write_db $build/$stage.odb
  exit
}

# SHIFT-MODE CORNER
# Sign-off times each corner in a session of its own, and the shift constraints count the port
# budgets from the register whose scan_clk arrival lies nearest the mean at that corner, on the
# extracted parasitics and with every register clocked. base_1_2b's shift rounds, with both corners
# loaded, the constraints read ahead of the parasitics and scan enable held while they were read,
# took u_axi_bridge.u_w_fifo.storage[0][34] as the reference and read +17.0 ps of hold at FF on
# scan_in[3], where sign-off took u_tile_cache.s1_tag[15] and read +8.0 ps. Scratch sessions on
# base_1_2b's final database (run shiftref): the fast corner alone and the parasitics first still
# took another register (+17.1 ps) while scan enable was held; with it free as well they took
# s1_tag[15] and read +7.97 ps. The shift rounds repair hold, which is judged at FF, so they load
# the fast corner alone, and read their constraints after the parasitics, without the scan-enable
# case (below).
if {$mode eq "shift"} {
  set ::env(CORNERS) fast
}
source flow/corners.tcl
proc read_parasitics {spef} {
  if {[llength $::corners] > 1} {
    foreach corner $::corners {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}
if {$phase eq "report"} {
  if {![file exists $repaired]} {
    exit
  }
  read_db $build/$stage.odb
} elseif {$phase eq "repair"} {
  file delete -force $repaired $routing $build/${stage}_done
  read_db $build/$::env(ECO_INPUT).odb
  # PASS-THROUGH
  if {!$::env(ECO_REPAIR)} {
    write_db $build/$::env(ECO_STAGE).odb
    exit
  }
} elseif {$phase eq "extract"} {
  # EXTRACTION OF THE REPAIR'S INPUT
  # extract_parasitics drops the router's patches from the database that it reads, so the repair
  # session, which writes its database, takes its parasitics from a session of its own. Without it,
  # each round wrote its database without the M2 patches at stacked vias: base_1_2b's final DEF held
  # 30,341 "VIA12 VIA23" stacks with no M2 of their own (release_1_1's: 0), and sign-off's drc found
  # V1.M2.EN.2, M2.S.6, M3.S.6 and V1.S.3 markers at them.
  read_db $build/$::env(ECO_INPUT).odb
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance $::env(PDN_M8_RES)
  set_layer_rc -layer M9 -resistance $::env(PDN_M9_RES)
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(ECO_SPEF)
  exit
} else {
  error "eco: ECO_PHASE must be repair, route, extract or report, not $phase"
}
source flow/names.tcl
set db [ord::get_db]

# CONSTRAINTS
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_sdc $::env(SDC_FILE)
  unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
} elseif {$mode ne "shift"} {
  error "eco: ECO_MODE must be func or shift, not $mode"
}

# PARASITICS
# Extracted with the kit's rules, as the final stage does; both corners take the same file.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $::env(PDN_M8_RES)
set_layer_rc -layer M9 -resistance $::env(PDN_M9_RES)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(PLACE_DONT_USE)
set spef $build/${stage}_[expr {$phase eq "report" ? "output" : "input"}].spef
if {$phase eq "repair"} {
  exec env ECO_PHASE=extract ECO_SPEF=$spef openroad -no_init -no_splash -exit -threads $::env(THREADS) \
    flow/eco.tcl >@ stdout 2>@ stderr
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
read_parasitics $spef
if {$mode eq "shift"} {
  # SHIFT-MODE CONSTRAINTS
  # Read after the parasitics, as sign-off reads them, since the port budgets refer to the
  # register nearest the mean clock arrival when the constraints are read (see the corner above).
  # Scan enable is free, since held at 1 it stops the clock gates' clock arc in OpenSTA (see the
  # shift stage); it is left out of a copy of the constraints from the start, so that the
  # registers behind the clock gates count in that mean, as they do in sign-off.
  set file [open $::env(SHIFT_SDC_FILE)]
  set text [read $file]
  close $file
  set held [regsub -all -line \
    "^set_case_analysis 1 \\\[get_ports $::env(SCAN_ENABLE_PORT)\\\]\$" $text "" text]
  if {$held != 1} {
    error "eco: $::env(SHIFT_SDC_FILE) holds scan enable $held times, not once, in the line that this round leaves out"
  }
  set free_sdc $build/${stage}_shift_free.sdc
  set file [open $free_sdc w]
  puts -nonewline $file $text
  close $file
  read_sdc $free_sdc
}
source flow/clock_check.tcl
require_clocked_registers $stage

source flow/report_timing.tcl
# sta's slack figures are in seconds.
proc misses {log label} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts $log [format "%-6s setup WNS %8.1f ps, hold WNS %8.1f ps, slew misses %d, capacitance misses %d" \
    $label $setup $hold $slews $caps]
  flush $log
  return [list $setup $hold $slews $caps]
}
set hold_margin [expr {$mode eq "shift" ? $::env(ECO_SHIFT_HOLD_MARGIN) : $::env(ECO_HOLD_MARGIN)}]
if {$phase eq "report"} {
  set log [open $reports/${stage}.rpt a]
  misses $log after
  close $log
  exit
}
set log [open $reports/${stage}.rpt w]
puts $log "mode $mode, input $::env(ECO_INPUT), setup margin $::env(ECO_SETUP_MARGIN) ps, hold margin $hold_margin ps"
lassign [misses $log before] setup hold slews caps
# Setup is repaired below its own margin, since the base keeps release 1.1's setup (+15.5 ps at SS)
# as room for a later change.
set repair_setup [expr {$mode eq "func" && $setup < $::env(ECO_SETUP_MARGIN)}]
# Hold is repaired below its margin. On trial_base this extraction read hold at FF equal to sign-off's
# in both modes (+1.466 ps on the same scan input), and setup at SS equal too (+12.651 ps).
set repair_hold [expr {$hold < $hold_margin}]
set repair_slew [expr {$mode eq "func" && ($slews > 0 || $caps > 0)}]

# A trunk routed at double width breaks the deck's rule against even multiples of the minimum
# width on M4 (route_hub), so trunk nets on that rule are routed again at double spacing alone.
set trunk_nets {}
foreach name {core_clk_root core_clk_hub} {
  set net [$block findNet $name]
  if {$mode eq "func" && $net ne "NULL" && [$net getNonDefaultRule] ne "NULL" && \
      [[$net getNonDefaultRule] getName] eq "clock_trunk"} {
    lappend trunk_nets $net
  }
}

if {!$repair_setup && !$repair_hold && !$repair_slew && [llength $trunk_nets] == 0} {
  puts $log "nothing to repair: the database is written unchanged"
  close $log
  write_db $build/$stage.odb
  exit
}

# STATE BEFORE
# Each cell's master and place, and each net's pins, so that every change can be found afterwards.
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  return [lsort $pins]
}
set before {}
set status {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
  dict set status [$inst getName] [$inst getPlacementStatus]
}
set pins_before {}
foreach net [$block getNets] {
  if {[lsearch -exact {POWER GROUND} [$net getSigType]] < 0} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

set wired_before {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set wired_before [$net getName] 1
  }
}
set rerouted {}

# TRUNK RULE
if {[llength $trunk_nets] > 0} {
  create_ndr -name clock_trunk_spaced -spacing {*2}
  foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk_spaced -net [$net getName]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set rerouted [$net getName] 1
  }
  puts $log "trunk nets moved to double spacing at default width: [llength $trunk_nets]"
}

# REPAIR
foreach {layers adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental
if {$repair_slew} {
  # CLOCK-MUX SELECTS
  # The tree stage's repair moves the reg_clk mux to the reg_clk pin and leaves its select inverter
  # by the other two muxes, 200 um away, whose INVx1 then misses the slew limit at the mux. Each
  # select inverter goes back onto its mux.
  foreach mux {u_core_clk_mux u_fab_clk_mux u_reg_clk_mux} {
    [$block findInst $mux.u_select_inv] setLocation {*}[[$block findInst $mux.u_mux] getLocation]
  }

  # CONSTANT NETS
  # repair_design leaves constant nets alone, and synthesis kept some inverters and buffers of a
  # tie cell with long nets behind them (a tied-off chain input of the first SAD group reaches
  # 28 loads). Each load of such a gate gets a tie cell of its own beside it, and the gate goes.
  set tie_masters [dict create 1 [$db findMaster TIEHIx1_ASAP7_75t_L] 0 [$db findMaster TIELOx1_ASAP7_75t_L]]
  proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return NULL
  }
  set split 0
  set dead {}
  foreach tie [$block getInsts] {
    if {![regexp {^TIE(HI|LO)} [[$tie getMaster] getName] -> kind]} {
      continue
    }
    set tie_net [[output_iterm $tie] getNet]
    if {$tie_net eq "NULL"} {
      continue
    }
    foreach input [$tie_net getITerms] {
      set gate [$input getInst]
      if {![$input isInputSignal] || ![regexp {^(INV|BUF)} [[$gate getMaster] getName] -> type]} {
        continue
      }
      set gate_net [[output_iterm $gate] getNet]
      if {$gate_net eq "NULL" || [llength [$gate_net getBTerms]] > 0} {
        continue
      }
      set loads {}
      foreach iterm [$gate_net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] < 2} {
        continue
      }
      set value [expr {($kind eq "HI") != ($type eq "INV")}]
      foreach load $loads {
        set cell [odb::dbInst_create $block [dict get $tie_masters $value] eco_tie_$split]
        set net [odb::dbNet_create $block eco_tie_net_$split]
        $load disconnect
        $load connect $net
        [output_iterm $cell] connect $net
        $cell setLocation {*}[[$load getInst] getLocation]
        $cell setPlacementStatus PLACED
        incr split
      }
      lappend dead $gate
    }
  }
  foreach gate $dead {
    set gate_net [[output_iterm $gate] getNet]
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $gate_net
  }
  # A tie left without a load goes, unless its net drives a port: the constant AXI outputs are such
  # nets, and destroying one left its port without a net, on which repair_design then stopped
  # (ORD-2008, run release_1_3).
  foreach tie [$block getInsts] {
    if {[regexp {^TIE(HI|LO)} [[$tie getMaster] getName]] && [string match eco_tie_* [$tie getName]] == 0} {
      set tie_net [[output_iterm $tie] getNet]
      if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    }
  }
  puts $log "constant nets split: [llength $dead], tie cells added $split"

  repair_design -slew_margin $::env(SLEW_MARGIN)
}
# Setup is repaired by sizing alone. Rebuffering builds its trees from global routes, which the
# incremental global route restores only in part on a routed database, and it stopped the functional
# round of run trial_base2 with RSZ-0074 on a net with 5 pins and a route to 1.
# WIRES SET ASIDE FOR SETUP
# With the wires in place, a move that the repair tries removes the wires of the cell's nets and
# puts an estimate in place of their extracted parasitics, kept or not: base_1_2's second
# functional round read +18.7 ps after 7 resizes, which the extracted parasitics of the same nets
# put at +14.7 ps, and the route gave +14.4 ps. With every wire detached for the repair, the
# threshold swaps that it makes keep the extracted parasitics (scratch sessions on 7_eco_func1.odb:
# 39 swaps to +20.7 ps, the same figure with the SPEF read again). The SPEF is read again after each
# pass, so that a resized cell's nets are judged on their wires, and the repair runs again while it
# stays under its margin, at most ECO_SETUP_PASSES times. The wires go back onto their nets, except
# those of nets on a cell that changed its threshold voltage, which stay aside through the hold
# repair and the incremental global route, since either would remove them; they go back afterwards.
set aside {}
if {$repair_setup} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      set wire [$net getWire]
      $wire detach
      dict set aside [$net getName] $wire
    }
  }
  for {set setup_pass 1} {$setup_pass <= $::env(ECO_SETUP_PASSES)} {incr setup_pass} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffering \
      -skip_gate_cloning -skip_buffer_removal
    set estimate [expr {[sta::worst_slack_cmd max] * 1e12}]
    read_parasitics $spef
    set extracted [expr {[sta::worst_slack_cmd max] * 1e12}]
    puts $log [format "setup pass %d: WNS %.1f ps on the repair's estimate, %.1f ps on the extracted parasitics" \
      $setup_pass $estimate $extracted]
    flush $log
    if {$extracted >= $::env(ECO_SETUP_MARGIN)} {
      break
    }
  }
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          dict set resized [[$iterm getNet] getName] 1
        }
      }
    }
  }
  set back 0
  dict for {name wire} $aside {
    if {![dict exists $resized $name]} {
      $wire attach [$block findNet $name]
      dict unset aside $name
      incr back
    }
  }
  puts $log [format "wires set aside for the setup repair: %d back on their nets, %d on resized cells' nets kept aside" \
    $back [dict size $aside]]
  flush $log
}
if {$repair_hold} {
  source flow/port_hold.tcl
  # ENDPOINTS LEFT BY A FIRST ROUND
  # Names begin with a letter, since the stage name begins with a digit and the netlist is Verilog.
  # In the second round of each mode each endpoint still under the margin gets a delay buffer right
  # in front of it. repair_timing judges such an endpoint repaired on the estimate of a net whose wire
  # it removed while it tried a move and took the move back: trial_base's shift round left a scan
  # input at +9.8 ps before and after a round that reported +14.0 ps, and base_1_2's second
  # functional round added nothing for an SRAM data input at +8.7 ps and reported +12.0 ps, as
  # the capacitance of the net behind its launching flop went from the extracted 4.61 fF to an
  # estimate of 6.77 fF without a change to the net (scratch session on 7_eco_func1.odb). In func
  # mode an endpoint is left to repair_timing where its setup slack at SS is under the setup margin
  # plus ECO_DIRECT_SETUP (ps), the delay that the buffer adds there with room to spare.
  if {[info exists ::env(ECO_DIRECT_HOLD)] && $::env(ECO_DIRECT_HOLD)} {
    set floor [expr {$mode eq "func" ? $::env(ECO_SETUP_MARGIN) + $::env(ECO_DIRECT_SETUP) : -1e9}]
    repair_port_min_paths $log $hold_margin $::env(PORT_DELAY_BUFFER) 1 0 0 eco_${stage}_delay $floor
  }
  repair_timing -hold -hold_margin $hold_margin
  repair_port_min_paths $log $hold_margin $::env(PORT_DELAY_BUFFER) 1 0 1 eco_${stage}_port_delay
}

# THRESHOLD SWAPS
# A cell that only changed its threshold voltage keeps its place and its nets' wires, since the
# flavours share every pin shape and every obstruction on a routing or cut layer.
proc same_footprint {old new} {
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight] || \
      [llength [$old getMTerms]] != [llength [$new getMTerms]]} {
    return 0
  }
  foreach master [list $old $new] {
    set shapes($master) {}
    foreach mterm [$master getMTerms] {
      set boxes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [expr {[$box getTechLayer] eq "NULL" ? "-" : [[$box getTechLayer] getName]}]
          lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      lappend shapes($master) [list [$mterm getName] [lsort $boxes]]
    }
    # The flavours differ in their implant obstructions, which no router reads.
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "IMPLANT"} {
        continue
      }
      set layer [expr {$layer eq "NULL" ? "-" : [$layer getName]}]
      lappend shapes($master) [list obs $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set shapes($master) [lsort $shapes($master)]
  }
  return [expr {$shapes($old) eq $shapes($new)}]
}
proc swapped_in_place {inst before} {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    return 0
  }
  lassign [dict get $before $name] master location orient
  lassign [cell_state $inst] new_master new_location new_orient
  return [expr {$master ne $new_master && $location eq $new_location && $orient eq $new_orient && \
    [same_footprint [[ord::get_db] findMaster $master] [[ord::get_db] findMaster $new_master]]}]
}

# LEGALIZE
# Unchanged cells and cells swapped in place are locked, so that only new, resized and moved cells
# are legalized.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} {
    lappend changed $name
    if {[swapped_in_place $inst $before]} {
      $inst setPlacementStatus LOCKED
    }
  } elseif {![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
# STRAP COLUMNS
# The via stacks from the M2 rails to each M5 strap block the pins of a small cell placed right
# beneath the strap: a hold buffer there kept a spacing violation to VSS on M3 through 20 router
# iterations (trial_base, shift round). New and moved cells are kept a buffer's width clear of the
# straps.
set pad 270
set blockages {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDY] > [$box getDX]} {
        lappend blockages [odb::dbBlockage_create $block [expr {[$box xMin] - $pad}] [$box yMin] \
          [expr {[$box xMax] + $pad}] [$box yMax]]
      }
    }
  }
}
detailed_placement
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [dict get $status $name]
  }
}
check_placement -verbose

# WIRES TO REDO
# A net is rerouted when its pins changed, or when a cell on it is new, resized or moved. A cell
# that only changed its threshold voltage in place keeps its nets' wires, since the flavours share
# every pin shape and obstruction (same_footprint).
set moved {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
    continue
  }
  if {[swapped_in_place $inst $before]} {
    incr swapped
    continue
  }
  dict set moved $name 1
}
set removed 0
dict for {name state} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
# Wires that the repair commands removed themselves: a net whose pins they changed.
set lost 0
dict for {name _} $wired_before {
  set net [$block findNet $name]
  if {($net eq "NULL" || [$net getWire] eq "NULL") && ![dict exists $aside $name]} {
    incr lost
  }
}
set destroyed 0
foreach net [$block getNets] {
  if {[lsearch -exact {POWER GROUND} [$net getSigType]] >= 0 || [$net getWire] eq "NULL"} {
    continue
  }
  set pins [net_pins $net]
  set redo [expr {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne $pins}]
  foreach pin $pins {
    if {$redo} {
      break
    }
    set redo [dict exists $moved [lindex $pin 0]]
  }
  if {$redo} {
    odb::dbWire_destroy [$net getWire]
    dict set rerouted [$net getName] 1
    incr destroyed
  }
}
puts $log [format "cells added or resized %d (threshold swaps in place %d), removed %d; wires removed by the repair %d, by this script %d" \
  [llength $changed] $swapped $removed $lost $destroyed]
flush $log
# WIRES BACK
# A wire set aside goes back onto its net where the net has the pins that it had and each cell on it
# only changed its threshold voltage in place; otherwise the net is routed again.
set returned 0
set dropped 0
set returning {}
dict for {name wire} $aside {
  set net [$block findNet $name]
  set fits [expr {$net ne "NULL" && [net_pins $net] eq [dict get $pins_before $name] && [$net getWire] eq "NULL"}]
  foreach pin [expr {$fits ? [net_pins $net] : {}}] {
    if {[dict exists $moved [lindex $pin 0]]} {
      set fits 0
    }
  }
  if {$fits} {
    dict set returning $name [list $net $wire]
    incr returned
  } elseif {$net ne "NULL"} {
    # The wire is put back only to be destroyed with its net's other wires.
    if {[$net getWire] eq "NULL"} {
      $wire attach $net
    }
    odb::dbWire_destroy [$net getWire]
    dict set rerouted $name 1
    incr dropped
  } else {
    error "eco: net $name of a resized cell is gone"
  }
}
puts $log [format "wires of resized cells' nets: %d go back after the global route, %d routed again" $returned $dropped]

# The incremental global route judges the new nets against the capacity left by the full route, and
# in base_1_2's first functional round (45 hold buffers) it stopped with GRT-0116. The detailed
# router decides, and a round passes only with no violation, so the round goes on past congestion.
# The incremental route writes no congestion report; its GRT-0115 warning stands in the log.
global_route -end_incremental -allow_congestion
if {[dict size $returning] > 0} {
  dict for {name entry} $returning {
    lassign $entry net wire
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
  }
}

# NETS WITHOUT GUIDES
# The incremental global route left 6 of the 107 nets of trial_base's shift round without guides
# (nets of a flop output with a new hold buffer, and one input port), and a second incremental pass
# over them gave none either.
puts $log "nets left without guides by the incremental global route, given guides over their pins: [eco_guide_bare_nets $block]"

# GUIDES
# The guides are written to a file, for a held net that has to be routed after all; the route
# session reads the database written here.
eco_save_guides $block $build/${stage}_guides.txt
write_db $repaired
eco_mark $log "repair written"
close $log

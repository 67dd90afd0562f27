# The ECO stage (eco/bypass_stage.tcl) sources this script on a database that it has read, inside an
# incremental global route, and writes the database itself.
if {![info exists ::eco_stage]} {
  read_db $::env(ECO_BASE_ODB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach 25.0

# LOOKUP TABLES
# Registers are keyed by their name up to the yosys cell suffix ($_SDFFE_PN0P_ and the like), spares
# by their full name. A key met twice is kept as ambiguous.
set registers {}
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_([a-z]+_r[0-9]+c[0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> cluster type]} {
    dict set spares $name [list $inst $type]
  } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
    set key [lindex [split $name "\$"] 0]
    if {[dict exists $registers $key]} {
      dict set registers $key AMBIGUOUS
    } else {
      dict set registers $key $inst
    }
  }
}

proc register {name} {
  global registers
  set key [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
  if {![dict exists $registers $key]} {
    error "bypass_eco: no register $name"
  }
  set inst [dict get $registers $key]
  if {$inst eq "AMBIGUOUS"} {
    error "bypass_eco: more than one register named $name"
  }
  return $inst
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "bypass_eco: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "bypass_eco: [$inst getName]/$pin has no net"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "bypass_eco: net [$net getName] has no driving cell"
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# The net that a chain of buffers starts from, the logic gate that drives it, and every copy of it
# behind buffers. Hold buffers are left out of the copies, since a copy behind one is late on purpose.
proc root_net {net} {
  set inst [driver_of $net]
  while {[is_buffer $inst]} {
    set net [net_of $inst A]
    set inst [driver_of $net]
  }
  return $net
}

proc gate_of {net} {
  driver_of [root_net $net]
}

proc copies_of {net} {
  set found {}
  set frontier [list [root_net $net]]
  while {[llength $frontier]} {
    set next {}
    foreach copy $frontier {
      lappend found $copy
      foreach iterm [$copy getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $load] && ![string match hold* [$load getName]]} {
          lappend next [net_of $load Y]
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Walks from a register's D pin through the named input pins of the gates behind it. The gate that
# drives the net found must be of the expected kind, which catches a wrong turn.
proc path_net {name pins {expect ""}} {
  set net [net_of [register $name] D]
  foreach pin $pins {
    set net [net_of [gate_of $net] $pin]
  }
  set master [[[gate_of $net] getMaster] getName]
  if {![string match ${expect}* $master]} {
    error "bypass_eco: $name D [join $pins /] is driven by $master, not $expect"
  }
  return $net
}

proc clock_gate_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set inst [driver_of $net]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![is_buffer $inst]} {
      return ""
    }
    set net [net_of $inst A]
  }
  return ""
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# SNAPSHOT
proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getId] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $states
}
set cells_before [cell_states $block]

# BASE SIGNALS
# Each is taken from the gate that already uses it in the base netlist, named by register and pin.
set signal {}
dict set signal access_data_n [net_of [register {u_ring_control.access_data[16]}] QN]
dict set signal write0 [path_net {u_ring_control.cfg_shift[1]} {A2} NOR2]
dict set signal write1 [path_net {u_ring_control.cfg_shift[5]} {A2} NOR2]
dict set signal write2 [path_net {u_ring_control.cfg_shift[11]} {A2} NOR2]
dict set signal write3 [path_net {u_ring_control.cfg_shift[16]} {A2} NOR2]
dict set signal write_n0 [path_net {u_ring_control.cfg_shift[0]} {A2} OR2]
dict set signal write_n2 [path_net {u_ring_control.cfg_shift[10]} {A2} OR2]
dict set signal write_n3 [path_net {u_ring_control.cfg_shift[15]} {A2} OR2]
dict set signal reset_rc [path_net {u_ring_control.cfg_shift[0]} {B B}]
dict set signal reset_n_rc [path_net {u_ring_control.reg_rdata[16]} {B B} INV]
dict set signal stream_cfg_read [path_net {u_ring_control.reg_rdata[9]} {A2 C B} NOR2]
dict set signal decode_n0 [path_net {u_ring_control.reg_rdata[16]} {A2 B2 A2} NAND2]
dict set signal decode_n1 [path_net {u_ring_control.reg_rdata[16]} {A2 B2 B C1} NAND2]
dict set signal decode_n2 [path_net {u_ring_control.reg_rdata[16]} {A2 B2 B B1} OR2]
dict set signal decode_n3 [path_net {u_ring_control.reg_rdata[16]} {A2 B2 B A2} NAND2]
dict set signal read16_n [path_net {u_ring_control.reg_rdata[16]} {A2} OA222]
dict set signal reset_n_bl [path_net {g_blend_group[0].u_sad_group.hold_push} {B} INV]
dict set signal tail_full_n [path_net {g_blend_group[0].u_sad_group.weight_queue[3][0]} {A2 B} OR3]
dict set signal hold_addr_n2 [net_of [register {g_blend_group[0].u_sad_group.hold_write_addr[2]}] QN]
dict set signal hold_addr_n3 [net_of [register {g_blend_group[0].u_sad_group.hold_write_addr[3]}] QN]
foreach entry {0 1} {
  foreach bit {0 1} {
    dict set signal queue_stream_n$entry$bit [net_of [register "u_pixel_in.queue_stream\[$entry\]\[$bit\]"] QN]
  }
}

foreach name {reset_rc reset_n_rc reset_n_bl} {
  set net [dict get $signal $name]
  if {$name ne "reset_rc"} {
    set net [net_of [gate_of $net] A]
  }
  if {[[root_net $net] getName] ne "core_rst_n_int"} {
    error "bypass_eco: $name does not come from core_rst_n_int"
  }
}

# The read-back data of bit 16 enters the gate before reg_rdata[16] on pin A2. That pin moves to the
# new term, and must be the net's only load.
set read16_pin [[gate_of [net_of [register {u_ring_control.reg_rdata[16]}] D]] findITerm A2]
if {[llength [[dict get $signal read16_n] getITerms]] != 2} {
  error "bypass_eco: read-back net of bit 16 has other loads"
}

# WEIGHT VALUE
# The looked-up weight bit leaves the table mux in ring control and reaches the weight queue through
# repair buffers. Its loads at the queue all hang on one net, which the gate is cut into. Every load
# must belong to a weight-queue register of the same bit.
set weight_loads {}
for {set bit 0} {$bit < 7} {incr bit} {
  set net [path_net "g_blend_group\[0\].u_sad_group.weight_queue\[3\]\[$bit\]" {B1 B} AO]
  set source [gate_of $net]
  set leaves {}
  set frontier [list [net_of $source Y]]
  while {[llength $frontier]} {
    set next {}
    foreach tree_net $frontier {
      foreach iterm [$tree_net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[is_buffer $load]} {
          lappend next [net_of $load Y]
        } else {
          dict lappend leaves [$tree_net getName] $iterm
        }
      }
    }
    set frontier $next
  }
  if {[dict size $leaves] != 1} {
    error "bypass_eco: weight bit $bit reaches the queue on [dict size $leaves] nets, not one"
  }
  set leaf [lindex [dict keys $leaves] 0]
  foreach iterm [dict get $leaves $leaf] {
    set load_name [string map {\\ ""} [[$iterm getInst] getName]]
    if {![regexp {^g_blend_group\[0\]\.u_sad_group\.weight_queue\[[0-3]\]\[([0-6])\]\$} $load_name -> load_bit]
        || $load_bit != $bit} {
      error "bypass_eco: weight bit $bit also feeds $load_name"
    }
  }
  dict set signal weight_in$bit [$block findNet $leaf]
  dict set weight_loads $bit [dict get $leaves $leaf]
}

# ANCHORS
# Each new cell is served by the nearest spare to the centre of the registers that it works for.
proc anchor {names} {
  set xs 0.0
  set ys 0.0
  foreach name $names {
    lassign [centre [register $name]] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  list [expr {$xs / [llength $names]}] [expr {$ys / [llength $names]}]
}
set anchors {}
for {set stream 0} {$stream < 4} {incr stream} {
  set names {}
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend names "u_ring_control.cfg_rate\[[expr {8 * $stream + $bit}]\]"
  }
  for {set bit 0} {$bit < 5} {incr bit} {
    lappend names "u_ring_control.cfg_shift\[[expr {5 * $stream + $bit}]\]"
  }
  dict set anchors stream$stream $names
}
dict set anchors readback {{u_ring_control.reg_rdata[16]}}
set names {}
for {set entry 0} {$entry < 4} {incr entry} {
  for {set bit 0} {$bit < 7} {incr bit} {
    lappend names "g_blend_group\[0\].u_sad_group.weight_queue\[$entry\]\[$bit\]"
  }
}
dict set anchors weight $names
dict set anchors lookup {{g_blend_group[0].u_sad_group.weight_tail[0]} {g_blend_group[0].u_sad_group.weight_tail[1]}}
dict set anchors hold {{g_blend_group[0].u_sad_group.hold_write_addr[2]} {g_blend_group[0].u_sad_group.hold_write_addr[3]}}
dict for {key names} $anchors {
  dict set anchors $key [anchor $names]
}

# A bypass bit crosses about 150 um to the weight queue, which a spare flop cannot drive within the
# slew limit. It is buffered beside its flop and repeated halfway: with the halfway relay alone the
# extraction read 332.2 ps at the relay's input (run eco_bypass_trial).
for {set stream 0} {$stream < 4} {incr stream} {
  lassign [dict get $anchors stream$stream] x0 y0
  lassign [dict get $anchors weight] x1 y1
  dict set anchors relay$stream [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# SPARE CHOICE
# A spare is free while every input sits on its cluster's tie net and its output is open (a flop:
# its D on the tie net). Candidates are ordered by distance and then by name, so the choice is
# deterministic.
set used {}
proc is_free {inst type} {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$type eq "dff"} {
      if {$pin eq "D" && ($net eq "NULL" || ![string match spare_*_tie_* [$net getName]])} {
        return 0
      }
      if {$pin eq "CLK" && $net eq "NULL"} {
        return 0
      }
    } elseif {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_tie_* [$net getName]])} {
      return 0
    }
  }
  return 1
}

proc nearest_spare {types point {clock_gate ""}} {
  global spares used
  lassign $point x y
  set best {}
  dict for {name entry} $spares {
    lassign $entry inst type
    if {$type ni $types || [dict exists $used $name] || ![is_free $inst $type]} {
      continue
    }
    if {$clock_gate ne "" && [clock_gate_of [net_of $inst CLK]] ne $clock_gate} {
      continue
    }
    lassign [centre $inst] cx cy
    lappend best [list [expr {hypot($cx - $x, $cy - $y)}] $name $inst $type]
  }
  if {![llength $best]} {
    error "bypass_eco: no free spare of type [join $types /] left"
  }
  return [lindex [lsort -real -index 0 [lsort -index 1 $best]] 0]
}

# CONNECTIONS
# Every net that gains or loses a pin is recorded. Tie nets are dont_touch and get the flag back
# once the edits are done.
set changed {}
set added {}
set removed {}
set touch_restore {}
proc attach {inst pin net} {
  global changed added removed touch_restore
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
      dict set touch_restore [$old getName] $old
    }
    $iterm disconnect
    dict set changed [$old getName] 1
    lappend removed [list [$inst getName] $pin [$old getName]]
  }
  $iterm connect $net
  dict set changed [$net getName] 1
  lappend added [list [$inst getName] $pin [$net getName]]
}

# NEW REGISTERS
# Each takes the nearest free spare flop whose clock comes through the same clock gate as its
# reference register. A spare there keeps its own leaf net, since it is a balanced sink of that gate
# already. Failing one within reach, the nearest spare flop is moved onto the reference's clock net.
set flops {
  {{u_ring_control.cfg_bypass[0]$_SDFFE_PN0P_} stream0 {u_ring_control.cfg_rate[0]} bypass_d0 bypass_n0}
  {{u_ring_control.cfg_bypass[1]$_SDFFE_PN0P_} stream1 {u_ring_control.cfg_rate[8]} bypass_d1 bypass_n1}
  {{u_ring_control.cfg_bypass[2]$_SDFFE_PN0P_} stream2 {u_ring_control.cfg_rate[16]} bypass_d2 bypass_n2}
  {{u_ring_control.cfg_bypass[3]$_SDFFE_PN0P_} stream3 {u_ring_control.cfg_rate[24]} bypass_d3 bypass_n3}
  {{g_blend_group[0].u_sad_group.lookup_half$_SDFFE_PN0P_} lookup {g_blend_group[0].u_sad_group.weight_tail[0]} lookup_half_d lookup_half_n}
  {{g_blend_group[0].u_sad_group.lookup_entry$_SDFFE_PN0P_} lookup {g_blend_group[0].u_sad_group.weight_tail[0]} lookup_entry_d lookup_entry_n}
}
set chosen {}
foreach flop $flops {
  lassign $flop register_name place reference d_signal q_signal
  set reference_clock [net_of [register $reference] CLK]
  set gate [clock_gate_of $reference_clock]
  if {$gate eq ""} {
    error "bypass_eco: clock of $reference does not come through a clock gate"
  }
  set pick [nearest_spare dff [dict get $anchors $place] $gate]
  set moved_clock 0
  if {[lindex $pick 0] > $reach} {
    set any [nearest_spare dff [dict get $anchors $place]]
    if {[lindex $any 0] <= $reach} {
      set pick $any
      set moved_clock 1
    }
  }
  lassign $pick distance spare_name inst
  dict set used $spare_name 1
  dict set signal $q_signal [net_of $inst QN]
  lappend chosen [list $register_name dff $spare_name $inst $distance $d_signal $moved_clock $reference_clock]
}

# NEW GATES
# Role, anchor, then each usable spare type with its pin connections. The output of a gate is the
# net eco_<role>, and the role names it as a signal. An AO22 with its B pair left on the tie serves as
# an AND2, and an OAI22 with A2 left there as an OAI21.
set gates {
  {bypass_next0 stream0 {aoi22 {A1 write0 A2 access_data_n B1 write_n0 B2 bypass_n0}}}
  {bypass_d0 stream0 {and2 {A bypass_next0 B reset_rc}}}
  {bypass_write_n1 stream1 {inv {A write1}}}
  {bypass_next_n1 stream1 {ao22 {A1 write1 A2 access_data_n B1 bypass_write_n1 B2 bypass_n1}}}
  {bypass_d1 stream1 {nor2 {A bypass_next_n1 B reset_n_rc}}}
  {bypass_next2 stream2 {aoi22 {A1 write2 A2 access_data_n B1 write_n2 B2 bypass_n2}}}
  {bypass_d2 stream2 {and2 {A bypass_next2 B reset_rc}}}
  {bypass_next_n3 stream3 {ao22 {A1 write3 A2 access_data_n B1 write_n3 B2 bypass_n3}}}
  {bypass_d3 stream3 {nor2 {A bypass_next_n3 B reset_n_rc}}}
  {readback_low_n readback {oai22 {A1 bypass_n0 A2 decode_n0 B1 bypass_n1 B2 decode_n1}}}
  {readback_high_n readback {oai22 {A1 bypass_n2 A2 decode_n2 B1 bypass_n3 B2 decode_n3}}}
  {readback_bypass_n readback {oai22 {A1 stream_cfg_read B1 readback_low_n B2 readback_high_n}}}
  {readback16_n readback {and2 {A read16_n B readback_bypass_n}}}
  {lookup_half lookup {inv {A lookup_half_n}}}
  {lookup_hold_high hold {nand2 {A hold_addr_n3 B hold_addr_n2}}}
  {lookup_advance_n lookup {or2 {A tail_full_n B lookup_hold_high}}}
  {lookup_half_next_n lookup {xor2 {A lookup_half B lookup_advance_n}}}
  {lookup_half_d lookup {nor2 {A lookup_half_next_n B reset_n_bl}}}
  {lookup_block_end lookup {nor2 {A lookup_half_n B lookup_advance_n}}}
  {lookup_entry_next_n lookup {xor2 {A lookup_entry_n B lookup_block_end}}}
  {lookup_entry_d lookup {nor2 {A lookup_entry_next_n B reset_n_bl}}}
  {lookup_entry weight {inv {A lookup_entry_n}}}
  {lookup_stream0 weight {aoi22 {A1 lookup_entry A2 queue_stream_n10 B1 lookup_entry_n B2 queue_stream_n00}}}
  {lookup_stream1 weight {aoi22 {A1 lookup_entry A2 queue_stream_n11 B1 lookup_entry_n B2 queue_stream_n01}}}
  {lookup_stream_n0 weight {inv {A lookup_stream0}}}
  {lookup_stream_n1 weight {inv {A lookup_stream1}}}
  {bypass_near_n0 stream0 {buf {A bypass_n0}}}
  {bypass_near_n1 stream1 {buf {A bypass_n1}}}
  {bypass_near_n2 stream2 {buf {A bypass_n2}}}
  {bypass_near_n3 stream3 {buf {A bypass_n3}}}
  {bypass_far_n0 relay0 {buf {A bypass_near_n0}}}
  {bypass_far_n1 relay1 {buf {A bypass_near_n1}}}
  {bypass_far_n2 relay2 {buf {A bypass_near_n2}}}
  {bypass_far_n3 relay3 {buf {A bypass_near_n3}}}
  {weight_bypass_low weight {oai22 {A1 lookup_stream_n0 A2 bypass_far_n1 B1 lookup_stream0 B2 bypass_far_n0}}}
  {weight_bypass_high weight {oai22 {A1 lookup_stream_n0 A2 bypass_far_n3 B1 lookup_stream0 B2 bypass_far_n2}}}
  {weight_keep weight {aoi22 {A1 lookup_stream1 A2 weight_bypass_high B1 lookup_stream_n1 B2 weight_bypass_low}}}
}
for {set bit 0} {$bit < 7} {incr bit} {
  lappend gates [list weight$bit weight [list and2 [list A weight_in$bit B weight_keep] \
    ao22 [list A1 weight_in$bit A2 weight_keep]]]
}

foreach gate $gates {
  lassign $gate role place
  set choices [lrange $gate 2 end]
  set types {}
  foreach {type pins} [concat {*}$choices] {
    lappend types $type
  }
  lassign [nearest_spare $types [dict get $anchors $place]] distance spare_name inst type
  dict set used $spare_name 1
  set net [odb::dbNet_create $block eco_$role]
  dict set signal $role $net
  set pins [dict get [concat {*}$choices] $type]
  lappend chosen [list $role $type $spare_name $inst $distance $pins]
}

# EDITS
# A base signal that repair has buffered is taken from its copy with the fewest loads among those
# driven within reach of the spare, so that few large nets lose their wires. With none in reach, the
# nearest copy serves.
set buffered_signals {access_data_n write0 write1 write2 write3 write_n0 write_n2 write_n3 reset_rc reset_n_rc
  stream_cfg_read decode_n0 decode_n1 decode_n2 decode_n3 reset_n_bl tail_full_n hold_addr_n2 hold_addr_n3
  queue_stream_n00 queue_stream_n01 queue_stream_n10 queue_stream_n11}
proc local_copy {net inst} {
  global reach
  lassign [centre $inst] x y
  set near {}
  set all {}
  foreach copy [copies_of $net] {
    lassign [centre [driver_of $copy]] cx cy
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    set entry [list [llength [$copy getITerms]] $distance [$copy getName] $copy]
    lappend all $entry
    if {$distance <= $reach} {
      lappend near $entry
    }
  }
  if {[llength $near]} {
    return [lindex [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $near]]] 0 3]
  }
  return [lindex [lsort -real -index 1 [lsort -index 2 $all]] 0 3]
}

# used spares lose dont_touch
foreach entry $chosen {
  [lindex $entry 3] setDoNotTouch 0
}

# spare pins
foreach entry $chosen {
  lassign $entry role type spare_name inst distance
  if {$type eq "dff"} {
    lassign $entry register_name type spare_name inst distance d_signal moved_clock reference_clock
    attach $inst D [dict get $signal $d_signal]
    if {$moved_clock} {
      attach $inst CLK $reference_clock
    }
    continue
  }
  dict for {pin name} [lindex $entry 5] {
    if {![dict exists $signal $name]} {
      error "bypass_eco: $role reads $name, which is no signal"
    }
    set net [dict get $signal $name]
    if {$name in $buffered_signals} {
      set net [local_copy $net $inst]
    }
    attach $inst $pin $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      attach $inst [[$iterm getMTerm] getName] [dict get $signal $role]
    }
  }
}

# weight loads and the read-back pin
dict for {bit loads} $weight_loads {
  foreach iterm $loads {
    attach [$iterm getInst] [[$iterm getMTerm] getName] [dict get $signal weight$bit]
  }
}
attach [$read16_pin getInst] A2 [dict get $signal readback16_n]

dict for {name net} $touch_restore {
  $net setDoNotTouch 1
}

# NAMES
# Spare flops take the names of the resynthesised registers, so that registers match by name.
foreach entry $chosen {
  lassign $entry register_name type spare_name inst
  if {$type eq "dff"} {
    set new_name [string map [list "\[" "\\\[" "\]" "\\\]"] $register_name]
    if {[$block findInst $new_name] ne "NULL" || ![$inst rename $new_name]} {
      error "bypass_eco: cannot rename $spare_name to $register_name"
    }
  }
}

# CHECKS
# No cell may be added, removed, resized, moved, turned or unfixed.
set cells_after [cell_states $block]
if {[dict size $cells_after] != [dict size $cells_before]} {
  error "bypass_eco: [dict size $cells_before] cells before and [dict size $cells_after] after"
}
dict for {id state} $cells_before {
  if {![dict exists $cells_after $id] || [dict get $cells_after $id] ne $state} {
    error "bypass_eco: cell $id changed from $state"
  }
}
foreach entry $chosen {
  lassign $entry role type spare_name inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [$iterm isInputSignal]} {
      error "bypass_eco: $spare_name/[[$iterm getMTerm] getName] is left open"
    }
  }
}

# WIRES
# Every net that gained or lost a pin loses its wires, so that the router completes it again.
set nets_file [open $::env(ECO_NETS_FILE) w]
set unwired 0
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
  puts $nets_file $name
}
close $nets_file

# REPORT
puts "bypass_eco: spares used"
puts [format "  %-48s %-6s %-26s %8s" role/register type spare distance_um]
set counts {}
set far 0
foreach entry $chosen {
  lassign $entry role type spare_name inst distance
  dict incr counts $type
  if {$distance > $reach} {
    incr far
  }
  puts [format "  %-48s %-6s %-26s %8.1f%s" $role $type $spare_name $distance [expr {$distance > $reach ? "  over reach" : ""}]]
}
puts "bypass_eco: cells used by type: $counts"
puts "bypass_eco: connections made [llength $added], connections removed [llength $removed]"
puts "bypass_eco: nets changed [dict size $changed], of which [dict size [dict filter $changed key eco_*]] new and $unwired with wires removed"
puts "bypass_eco: spares farther than $reach um from their anchor: $far"
puts "bypass_eco: connections removed"
foreach entry $removed {
  puts "  [join $entry { }]"
}
puts "bypass_eco: connections made"
foreach entry $added {
  puts "  [join $entry { }]"
}

if {![info exists ::eco_stage]} {
  write_db $::env(ECO_OUT_ODB)
}

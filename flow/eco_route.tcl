# ROUTING OF AN ECO ON A ROUTED DATABASE
# The router reads every routed net's wires into each of its work units and runs pin access on every
# pin of every routed net, so a change of a few nets costs about a full route (eco_alone: 18.9 minutes
# of pin access, 36.4 GB at 20% of the first iteration). Every net that keeps its wires is therefore
# held: it is made special with its pins disconnected and its wire detached, so that the router
# neither reads nor accesses it, and its shapes near the nets being routed are copied as special
# wires, which the router treats as fixed. The changed nets are routed a tile at a time, each tile in
# a session of its own, on a gcell grid and a die area cut to the tile.

# STEP FIGURES
proc eco_mark {log label} {
  global eco_started
  if {![info exists eco_started]} {
    set eco_started [clock milliseconds]
  }
  set status [exec cat /proc/[pid]/status]
  regexp {VmRSS:\s+(\d+) kB} $status -> resident
  regexp {VmHWM:\s+(\d+) kB} $status -> peak
  puts $log [format "step %-40s %8.1f s, resident %5.1f GB, peak %5.1f GB" $label \
    [expr {([clock milliseconds] - $eco_started) / 1000.0}] [expr {$resident / 1048576.0}] [expr {$peak / 1048576.0}]]
  flush $log
}

# WIRE SIGNATURES
# Each routed net's wire as stored: every opcode and data word.
proc eco_wire_signature {wire} {
  set signature {}
  set count [$wire length]
  for {set index 0} {$index < $count} {incr index} {
    lappend signature [$wire getOpcode $index] [$wire getData $index]
  }
  return $signature
}

# PIN BOXES
proc eco_pin_box {net} {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [[$iterm getInst] getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  foreach box $boxes {
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [list $x0 $y0 $x1 $y1]
}

# HOLD
# A dict of held nets: name -> net, its pins, its pin box, its detached wire, and whether the net
# carried dont_touch. Instances whose dont_touch had to be cleared are kept in ::eco_touched.
# The router rewrites the wire of every net that it reads and drops those of special nets, so a held
# net's wire is detached from the net for the pass and attached again afterwards, unchanged. A copy
# into a scratch child block came back empty, since dbWire append copies nothing across blocks.
proc eco_hold_nets {block names {boxes {}}} {
  global eco_touched
  set held {}
  foreach name $names {
    set net [$block findNet $name]
    set box [expr {[dict exists $boxes $name] ? [dict get $boxes $name] : [eco_pin_box $net]}]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $wire detach
    }
    set touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        dict set eco_touched [$inst getName] $inst
      }
      lappend pins $iterm
      $iterm disconnect
    }
    # Guides of a special net still reach the router.
    $net clearGuides
    $net setSpecial
    dict set held $name [list $net $pins $box $wire $touch]
  }
  return $held
}

# Releases held nets: the pins and the wire come back.
proc eco_release_nets {held names} {
  foreach name $names {
    lassign [dict get $held $name] net pins box wire touch
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach iterm $pins {
      $iterm connect $net
    }
    if {[$net getWire] ne "NULL"} {
      error "eco route: held net $name has a wire of the router's"
    }
    if {$wire ne "NULL"} {
      $wire attach $net
    }
    $net setDoNotTouch $touch
  }
}

proc eco_restore_touch {} {
  global eco_touched
  if {[info exists eco_touched]} {
    dict for {name inst} $eco_touched {
      $inst setDoNotTouch 1
    }
  }
}

# WIRE BOXES
# A held net's shapes are added where its pins or its wire come near the tile: a wire can pass far
# from its pins, and a held net whose shapes were left out was shorted by a new net (trial_base,
# functional round, pass 5).
proc eco_wire_box {wire} {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set x0 [expr {min($x0, [$shape xMin])}]
      set y0 [expr {min($y0, [$shape yMin])}]
      set x1 [expr {max($x1, [$shape xMax])}]
      set y1 [expr {max($y1, [$shape yMax])}]
    }
  }
  return [list $x0 $y0 $x1 $y1]
}

# Whether any shape of a wire overlaps a box.
proc eco_wire_near {wire x0 y0 x1 y1} {
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
        return 1
      }
    }
  }
  return 0
}

proc eco_write_boxes {block file_name} {
  set file [open $file_name w]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      lassign [eco_pin_box $net] px0 py0 px1 py1
      lassign [eco_wire_box [$net getWire]] wx0 wy0 wx1 wy1
      puts $file [list [$net getName] [expr {min($px0, $wx0)}] [expr {min($py0, $wy0)}] [expr {max($px1, $wx1)}] \
        [expr {max($py1, $wy1)}]]
    }
  }
  close $file
}

proc eco_read_boxes {file_name} {
  set boxes {}
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    dict set boxes [lindex $line 0] [lrange $line 1 end]
  }
  close $file
  return $boxes
}

# PATCHES
# The router's patches (RECT in the DEF) are not path shapes, and the path iterator leaves them out.
# Held nets were shown to the router without them, and it routed new wires beside them that broke
# the deck's corner-spacing and end-of-line rules: sign-off's routing check of run base_1_2c found
# 22 such markers, each between a net that an ECO round routed and a held net's patch. The wire's
# opcodes are decoded here for them ("dbWireCodec", odb): a RECT's four operands are offsets from
# the last point, on the current layer. On base_1_2c's 7_eco.odb this gave net9927's 28 patches,
# equal to its DEF (run patchfix).
# Returns {layer x0 y0 x1 y1} for each patch, in database units.
proc eco_wire_rects {wire} {
  set block [$wire getBlock]
  set tech [[$block getDataBase] getTech]
  set rects {}
  set length [$wire length]
  set layer NULL
  set x 0
  set y 0
  set count 0
  set points {}
  for {set i 0} {$i < $length} {incr i} {
    set op [$wire getOpcode $i]
    set code [expr {$op & 0x1F}]
    set data [$wire getData $i]
    switch -- $code {
      0 - 1 - 13 {
        set layer [odb::dbTechLayer_getTechLayer $tech $data]
        set count 0
      }
      2 {
        lassign [dict get $points $data] x y layer
        set count 0
      }
      4 {
        set start $i
        set x $data
        set flags $op
        if {$count == 0} {
          incr i
          set y [$wire getData $i]
          set flags [$wire getOpcode $i]
        }
        if {$flags & 0x80} {
          incr i
        }
        incr count
        dict set points $start [list $x $y $layer]
      }
      5 {
        set start $i
        set y $data
        if {$op & 0x80} {
          incr i
        }
        incr count
        dict set points $start [list $x $y $layer]
      }
      6 {
        incr count
        dict set points $i [list $x $y $layer]
      }
      7 {
        set via [odb::dbVia_getVia $block $data]
        set layer [expr {$op & 0x80 ? [$via getTopLayer] : [$via getBottomLayer]}]
        dict set points $i [list $x $y $layer]
      }
      8 {
        set via [odb::dbTechVia_getTechVia $tech $data]
        set layer [expr {$op & 0x80 ? [$via getTopLayer] : [$via getBottomLayer]}]
        dict set points $i [list $x $y $layer]
      }
      14 {
        set dx0 $data
        set dy0 [$wire getData [incr i]]
        set dx1 [$wire getData [incr i]]
        set dy1 [$wire getData [incr i]]
        lappend rects [list $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
      }
    }
  }
  return $rects
}

# Shapes get a truncated end style (STRIPE), so that the router reads each one exactly as drawn.
proc eco_add_shapes {net wire} {
  set swire [odb::dbSWire_create $net ROUTED]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via {*}[$shape getViaXY] STRIPE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] STRIPE
      }
    }
  }
  foreach rect [eco_wire_rects $wire] {
    odb::dbSBox_create $swire {*}$rect STRIPE
  }
}

# GUIDES
# A guide carries its via layer and a flag for a guide that reaches a pin. write_guides keeps neither,
# and guides created again without them leave pins uncovered (DRT-0215, then DRT-0218), so guides are
# kept with every field.
proc eco_guide_fields {guide} {
  set box [$guide getBox]
  return [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] [$box xMin] [$box yMin] [$box xMax] \
    [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
}

proc eco_create_guide {net fields} {
  set tech [[ord::get_db] getTech]
  lassign $fields layer via_layer x0 y0 x1 y1 congested jumper term
  set rect [odb::new_Rect $x0 $y0 $x1 $y1]
  set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $rect $congested]
  odb::delete_Rect $rect
  $guide setIsJumper $jumper
  $guide setIsConnectedToTerm $term
}

proc eco_save_guides {block guide_file} {
  set file [open $guide_file w]
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      puts $file [list [$net getName] {*}[eco_guide_fields $guide]]
    }
  }
  close $file
}

proc eco_restore_guides {guide_file nets} {
  set file [open $guide_file]
  while {[gets $file line] >= 0} {
    set name [lindex $line 0]
    if {[dict exists $nets $name]} {
      eco_create_guide [dict get $nets $name] [lrange $line 1 end]
    }
  }
  close $file
  dict for {name net} $nets {
    if {[llength [$net getGuides]] == 0} {
      error "eco route: $name must be routed again but $guide_file has no guides for it"
    }
  }
}

proc eco_guide_names {guide_file} {
  set names {}
  set file [open $guide_file]
  while {[gets $file line] >= 0} {
    dict set names [lindex $line 0] 1
  }
  close $file
  return $names
}

# Each net that has neither wires nor guides gets guides over its pins' box, on every layer from its
# lowest pin layer to M3 or its highest pin layer, each joined to the layer above. Returns the count.
proc eco_guide_bare_nets {block} {
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  set tech [[ord::get_db] getTech]
  set guided 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getGuides]] > 0 || \
        [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] ne "NULL"} {
            lappend pins [list [[$shape getTechLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pins [list [[$box getTechLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set levels [lmap pin $pins {lindex $pin 0}]
    set low [tcl::mathfunc::max 1 [tcl::mathfunc::min {*}$levels]]
    set high [tcl::mathfunc::max 3 {*}$levels]
    set x0 [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]]
    set y0 [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 2}]]
    set x1 [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 3}]]
    set y1 [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 4}]]
    set x0 [expr {[lindex $grid_x 0] + ($x0 - [lindex $grid_x 0]) / $gcell * $gcell}]
    set y0 [expr {[lindex $grid_y 0] + ($y0 - [lindex $grid_y 0]) / $gcell * $gcell}]
    set x1 [expr {[lindex $grid_x 0] + (($x1 - [lindex $grid_x 0]) / $gcell + 1) * $gcell}]
    set y1 [expr {[lindex $grid_y 0] + (($y1 - [lindex $grid_y 0]) / $gcell + 1) * $gcell}]
    for {set level $low} {$level <= $high} {incr level} {
      set layer [$tech findRoutingLayer $level]
      set above [$tech findRoutingLayer [expr {min($level + 1, $high)}]]
      set rect [odb::new_Rect $x0 $y0 $x1 $y1]
      set guide [odb::dbGuide_create $net $layer $above $rect 0]
      odb::delete_Rect $rect
      $guide setIsConnectedToTerm [expr {$level in $levels}]
    }
    incr guided
  }
  return $guided
}

# ROUTER GRID
proc eco_set_grid {grid x0 nx y0 ny step} {
  $grid resetGrid
  $grid addGridPatternX $x0 $nx $step
  $grid addGridPatternY $y0 $ny $step
}

# WIRE DIGESTS
# The wires of the routed input are kept as a digest for each net, since the passes run in sessions of
# their own.
proc eco_wire_digest {wire} {
  set words [eco_wire_signature $wire]
  return [list [llength $words] [zlib crc32 $words] [zlib adler32 $words]]
}

proc eco_write_digests {block file_name} {
  set file [open $file_name w]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      puts $file [list [$net getName] {*}[eco_wire_digest [$net getWire]]]
    }
  }
  close $file
}

proc eco_changed_digests {block file_name} {
  set changed {}
  set count 0
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    incr count
    set name [lindex $line 0]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [eco_wire_digest [$net getWire]] ne [lrange $line 1 end]} {
      lappend changed $name
    }
  }
  close $file
  return [list $count $changed]
}

# ONE PASS
# Nets without wires are grouped by the tile that holds the centre of their guides, and one pass
# routes the first group alone: every other net is held, the held nets whose pins lie within reach of
# the group get their shapes, and the gcell grid and the die area are cut to the group's guides and a
# margin. Each pass runs in a session of its own, because the router reads the design once a session
# and afterwards follows only moved and removed cells, so a second pass saw the first pass's held
# nets still special and without pins (DRT-0215 and DRT-0218 on every pin of the second group).
# A held net named in a violation is released (its wire is removed and its guides come back from the
# file), and a routed net named in one loses its wire, so that a later pass routes them again.
# Returns the group's nets, the violations and the nets to route again.
proc eco_route_pass {block guide_file boxes log report tile_um margin_um reach_um iterations {neighbour_um 0} {attempts {}}} {
  set dbu [$block getDbUnitsPerMicron]
  set tile [expr {int($tile_um * $dbu)}]
  set margin [expr {int($margin_um * $dbu)}]
  set reach [expr {int($reach_um * $dbu)}]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set step [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  set grid_x_end [expr {[lindex $grid_x end] + $step}]
  set grid_y_end [expr {[lindex $grid_y end] + $step}]

  # GROUPS
  set groups {}
  set wired {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      lappend wired [$net getName]
      continue
    }
    if {[llength [$net getGuides]] == 0} {
      continue
    }
    set xs {}
    set ys {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set bounds [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    lassign $bounds x0 y0 x1 y1
    dict lappend groups [list [expr {($x0 + $x1) / 2 / $tile}] [expr {($y0 + $y1) / 2 / $tile}]] [list [$net getName] $bounds]
  }
  if {[dict size $groups] == 0} {
    return [list {} 0 {}]
  }
  set key [lindex [lsort [dict keys $groups]] 0]
  set members [dict get $groups $key]
  set member_names [lmap member $members {lindex $member 0}]

  # RETRIES
  # A pass starts the router's schedule again at its first iteration, with its lowest costs, so a
  # pass that repeats another repeats its result: in base_1_2's first shift round a released net
  # kept the same short with the same pin through three passes of 3 iterations each. A pass whose
  # nets were routed before runs the schedule further, by ECO_ROUTE_ITER iterations for each
  # earlier attempt, where the router weights its markers more and rips up a wider area.
  set tries 0
  foreach name $member_names {
    if {[dict exists $attempts $name]} {
      set tries [expr {max($tries, [dict get $attempts $name])}]
    }
  }
  set iterations [expr {$iterations * (1 + $tries)}]

  # HOLD
  # Nets of the other groups are held without wires, their guides kept aside.
  set others {}
  set saved_guides {}
  dict for {other_key other_members} $groups {
    if {$other_key eq $key} {
      continue
    }
    foreach member $other_members {
      set name [lindex $member 0]
      set net [$block findNet $name]
      dict set saved_guides $name [lmap guide [$net getGuides] {eco_guide_fields $guide}]
      $net clearGuides
      lappend others $name
    }
  }
  set held [eco_hold_nets $block [concat $wired $others] $boxes]
  eco_mark $log "nets held"

  # ROUTER AREA
  set x0 $grid_x_end
  set y0 $grid_y_end
  set x1 0
  set y1 0
  foreach member $members {
    lassign [lindex $member 1] bx0 by0 bx1 by1
    set x0 [expr {min($x0, $bx0)}]
    set y0 [expr {min($y0, $by0)}]
    set x1 [expr {max($x1, $bx1)}]
    set y1 [expr {max($y1, $by1)}]
  }
  set shaped {}
  dict for {name entry} $held {
    lassign $entry net pins box wire
    lassign $box px0 py0 px1 py1
    if {$wire ne "NULL" && $px1 >= $x0 - $reach && $px0 <= $x1 + $reach && $py1 >= $y0 - $reach && $py0 <= $y1 + $reach} {
      eco_add_shapes $net $wire
      lappend shaped $net
    }
  }
  set x0 [expr {max([lindex $grid_x 0], ($x0 - $margin) / $step * $step)}]
  set y0 [expr {max([lindex $grid_y 0], ($y0 - $margin) / $step * $step)}]
  set x1 [expr {min($grid_x_end, ($x1 + $margin) / $step * $step + $step)}]
  set y1 [expr {min($grid_y_end, ($y1 + $margin) / $step * $step + $step)}]
  eco_set_grid $grid $x0 [expr {($x1 - $x0) / $step}] $y0 [expr {($y1 - $y0) / $step}] $step
  puts $log [format "pass: %d nets, %d held nets with shapes, router area %.1f x %.1f um at (%.1f, %.1f), %d groups left" \
    [llength $members] [llength $shaped] [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {[dict size $groups] - 1}]]
  flush $log

  # DETAILED ROUTE
  # The router stretches the first and last gcell of each direction to the die's edges, so on a cut
  # grid the workers at its border spanned the rest of the die (15 GB in the first iteration and over
  # 30 GB in the second for 6 nets in 40 x 18 um). The die area is cut to the grid for the pass.
  set die [$block getDieArea]
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  $block setDieArea [odb::new_Rect $x0 $y0 $x1 $y1]
  detailed_route -droute_end_iter $iterations -output_drc $report -verbose 1
  set violations [detailed_route_num_drvs]
  $block setDieArea [odb::new_Rect {*}$die_box]
  eco_set_grid $grid [lindex $grid_x 0] [llength $grid_x] [lindex $grid_y 0] [llength $grid_y] $step
  eco_mark $log "routed, $violations violations"

  # RELEASE
  foreach net $shaped {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
  eco_release_nets $held [dict keys $held]
  eco_restore_touch
  dict for {name guides} $saved_guides {
    set net [$block findNet $name]
    foreach fields $guides {
      eco_create_guide $net $fields
    }
  }

  # NETS IN VIOLATIONS
  set redo {}
  if {$violations > 0} {
    set file [open $report]
    set text [read $file]
    close $file
    foreach {match sources} [regexp -all -inline -line {srcs: (.*)$} $text] {
      foreach source [split [string trim $sources]] {
        if {![string match net:* $source]} {
          continue
        }
        set name [string range $source 4 end]
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
          dict set redo $name $net
        }
      }
    }
    # NEIGHBOURS
    # A violation against a supply net cannot be mended by routing the supply again. The nets whose
    # wires come within neighbour_um of such a violation, on any layer, are routed again with it,
    # so that the router may move them as it could in the full route: in eco_bypass_trial2 two
    # reused nets kept an M3 spacing violation to the grid at pins under a strap through three
    # attempts while every wire around them stayed held. A violation between nets of which one was
    # routed before does the same: in run shift1_retry two released nets beside one flop's pins
    # shorted with each other in three passes while every wire around them stayed held.
    if {$neighbour_um > 0} {
      set reach_box [expr {int($neighbour_um * $dbu)}]
      foreach {match sources x0 y0 x1 y1} [regexp -all -inline \
          {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        # A held net shows the router its pins bare, and a short with such a pin releases the net
        # that owns it (base_1_2's first shift round: a released net shorted with a scan-enable
        # pin three times).
        foreach {pin_match pin_name} [regexp -all -inline {iterm:(\S+)} $sources] {
          set iterm [$block findITerm $pin_name]
          if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            set owner [$iterm getNet]
            if {![$owner isSpecial] && [$owner getSigType] ni {POWER GROUND CLOCK}} {
              dict set redo [$owner getName] $owner
              puts $log "violation with the pin $pin_name: its net [$owner getName] is routed again"
            }
          }
        }
        set repeated 0
        foreach {net_match net_name} [regexp -all -inline {net:(\S+)} $sources] {
          if {[dict exists $attempts $net_name]} {
            set repeated 1
          }
        }
        if {![regexp {net:(VDD|VSS)\M} $sources] && !$repeated} {
          continue
        }
        set vx0 [expr {round($x0 * $dbu) - $reach_box}]
        set vy0 [expr {round($y0 * $dbu) - $reach_box}]
        set vx1 [expr {round($x1 * $dbu) + $reach_box}]
        set vy1 [expr {round($y1 * $dbu) + $reach_box}]
        set found 0
        dict for {name box} $boxes {
          lassign $box bx0 by0 bx1 by1
          if {$bx1 < $vx0 || $bx0 > $vx1 || $by1 < $vy0 || $by0 > $vy1 || [dict exists $redo $name]} {
            continue
          }
          set net [$block findNet $name]
          if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] eq "CLOCK"} {
            continue
          }
          if {[eco_wire_near [$net getWire] $vx0 $vy0 $vx1 $vy1]} {
            dict set redo $name $net
            incr found
          }
        }
        puts $log [format "violation with the grid or a net routed before at (%s, %s): %d neighbour nets routed again" \
          $x0 $y0 $found]
      }
    }
    # A net with no saved guides (a held net whose guides a former round dropped) keeps its wire
    # and stays as it is, and the others in the violation are routed again around it.
    set saved [eco_guide_names $guide_file]
    set restore {}
    dict for {name net} $redo {
      if {![dict exists $saved $name]} {
        if {[$net getWire] ne "NULL" && $name ni $member_names} {
          puts $log "$name: in a violation, kept, since no guides were saved for it"
          dict unset redo $name
          continue
        }
        error "eco route: $name must be routed again but $guide_file has no guides for it"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      $net clearGuides
      dict set restore $name $net
    }
    eco_restore_guides $guide_file $restore
  }
  return [list $member_names $violations [dict keys $redo]]
}

# Pipeline registers between the band and a far slice are placed midway along their path, so that
# each stage covers half the distance. A placer that minimises wire length leaves them anywhere on
# the straight line between their ends, mostly beside one of them.

proc pin_location {pin_name} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin_name]
  if {$iterm ne "NULL"} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set bterm [$block findBTerm $pin_name]
  if {$bterm ne "NULL"} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}

proc centroid {points} {
  if {![llength $points]} {
    return {}
  }
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# start and end points of the timing paths through a register, as database locations
proc path_ends {inst} {
  set name [$inst getName]
  set sources {}
  set sinks {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [get_pins -quiet "$name/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "D"} {
      foreach start [get_fanin -to $pin -startpoints_only] {
        set location [pin_location [get_full_name $start]]
        if {[llength $location]} {
          lappend sources $location
        }
      }
    } elseif {[$iterm isOutputSignal]} {
      foreach end [get_fanout -from $pin -endpoints_only] {
        # the scan chain's next flop is no load of the pipeline
        if {[string match */SI [get_full_name $end]]} {
          continue
        }
        set location [pin_location [get_full_name $end]]
        if {[llength $location]} {
          lappend sinks $location
        }
      }
    }
  }
  list [centroid $sources] [centroid $sinks]
}

# the row nearest a point, among those that reach its x
proc nearest_row {x y} {
  set best NULL
  set distance 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} {
      continue
    }
    set gap [expr {abs([$box yMin] - $y)}]
    if {$best eq "NULL" || $gap < $distance} {
      set best $row
      set distance $gap
    }
  }
  return $best
}

# Each pass moves every register to the middle of its ends, so that chains of several free
# stages spread out evenly, and the rows are chosen at the end.
proc place_midway {patterns passes} {
  set block [ord::get_db_block]
  set registers {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED} || ![regexp {^SDFH} [[$inst getMaster] getName]]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        lappend registers $inst
        break
      }
    }
  }
  for {set pass 0} {$pass < $passes} {incr pass} {
    foreach inst $registers {
      lassign [path_ends $inst] source sink
      if {![llength $source] || ![llength $sink]} {
        continue
      }
      set x [expr {round(([lindex $source 0] + [lindex $sink 0]) / 2)}]
      set y [expr {round(([lindex $source 1] + [lindex $sink 1]) / 2)}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }

  # each register goes to the row nearest its place only once the chains have settled
  foreach inst $registers {
    lassign [$inst getLocation] x y
    set row [nearest_row $x $y]
    if {$row eq "NULL"} {
      error "no row near [$inst getName]"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
  }
  puts "placed [llength $registers] pipeline registers midway"
  return $registers
}

# Nets that run across a slice or along a channel, which the repairs should time and buffer as
# wires on the upper layers; their buffers can only stand in the channels.
proc long_nets {span_um} {
  set block [ord::get_db_block]
  set span [expr {round($span_um * [$block getDbUnitsPerMicron])}]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] + [$net getBTermCount] > 64} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    if {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] > $span} {
      lappend found [$net getName]
    }
  }
  return $found
}

# The east strips beside the slices hold no cells. No port stands there, the slices leave no
# horizontal track below M7, so that a cell in a strip cannot be reached from the side, and repair
# buffers strung along a strip overflowed it. Placement blockages cover the rows between the end caps.
# The west strips hold the buffers of the ingress and credit ports.
proc east_strips {slice_pattern} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[regexp $slice_pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMax] [$box yMin] [$core xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc block_strips {boxes} {
  set block [ord::get_db_block]
  foreach box $boxes {
    lassign $box x_low y_low x_high y_high

    # the end caps at both ends of the strip's rows stay outside
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED} || [[$inst getMaster] isBlock]} {
        continue
      }
      set cell [$inst getBBox]
      if {[$cell yMax] <= $y_low || [$cell yMin] >= $y_high || [$cell xMax] <= $x_low || [$cell xMin] >= $x_high} {
        continue
      }
      if {[$cell xMin] - $x_low < $x_high - [$cell xMax]} {
        set x_low [expr {max($x_low, [$cell xMax])}]
      } else {
        set x_high [expr {min($x_high, [$cell xMin])}]
      }
    }
    odb::dbBlockage_create $block $x_low $y_low $x_high $y_high
  }
  puts "placement blocked in [llength $boxes] edge strips"
}

# The register port and the register file belong at the east end of the band, beside the register
# port's pins. A first placement without the ports put them in the channel above u_slice3, midway
# between the slices' register buses. They are spread over a box in the band after each global
# placement, and held there while the gates around the stages are placed again.
proc move_named {patterns box_um} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  lassign $box_um x_low y_low x_high y_high
  set moved {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        lappend moved $inst
        break
      }
    }
  }
  set columns [expr {int(ceil(sqrt([llength $moved])))}]
  set index 0
  foreach inst $moved {
    set x [expr {$x_low + ($x_high - $x_low) * ($index % $columns + 0.5) / $columns}]
    set y [expr {$y_low + ($y_high - $y_low) * ($index / $columns + 0.5) / $columns}]
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    incr index
  }
  puts "moved [llength $moved] cells to the band"
  return $moved
}

# Hops between pipeline stages that cross a whole slice run on M7 from one channel to the next. The
# repairs keep off them, since their buffers could only stand at the channels' ends, where they
# crowded the channel above u_slice3. An inverter or buffer that drives such a net is sized for the
# wire. A register or gate gets a buffer beside it for its far loads instead, and that buffer's net
# is kept. Only nets that a stage or a gate on a stage's output drives are kept, and none with more
# than four loads.
proc keep_crossing_nets {slice_pattern stages} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  # the stages and the gates on their outputs
  set members [dict create]
  foreach inst $stages {
    dict set members [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          dict set members [[$load getInst] getName] 1
        }
      }
    }
  }
  set spans {}
  foreach inst [$block getInsts] {
    if {[regexp $slice_pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend spans [list [$box yMin] [$box yMax]]
    }
  }
  set kept {}
  set buffered 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] > 5 || [$net getBTermCount] > 0 || [$net isDoNotTouch]} {
      continue
    }
    set driver NULL
    set loads {}
    set block_pin 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set block_pin 1
      } elseif {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$block_pin || $driver eq "NULL" || ![llength $loads] || ![dict exists $members [[$driver getInst] getName]]} {
      continue
    }
    set driver_y [[$driver getBBox] yMin]
    set far {}
    set near 0
    foreach iterm $loads {
      set y [[$iterm getBBox] yMin]
      set crossing 0
      foreach span $spans {
        if {min($y, $driver_y) <= [lindex $span 0] && max($y, $driver_y) >= [lindex $span 1]} {
          set crossing 1
        }
      }
      if {$crossing} {
        lappend far $iterm
      } else {
        incr near
      }
    }
    if {![llength $far]} {
      continue
    }
    if {$near == 0 && [regexp {^(INV|BUF)x} [[[$driver getInst] getMaster] getName]]} {
      lappend kept $net
      continue
    }
    set pins [lmap iterm $far {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    lassign [[$driver getInst] getLocation] x y
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pins \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] -buffer_name hop -net_name hop]
    lappend kept [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
    incr buffered
  }
  # inverters and buffers that drive a kept net get a size fit for 230 um of wire
  set db [ord::get_db]
  set resized 0
  foreach net $kept {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp {^(INV|BUF)x(\d+)[a-z]*_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> kind size flavour]
          && $size < 8} {
        $inst swapMaster [$db findMaster ${kind}x8_ASAP7_75t_$flavour]
        incr resized
      }
    }
  }
  puts "$resized drivers of kept nets resized"
  puts "[llength $kept] nets cross a slice unbuffered, $buffered of them behind a buffer of their own"
  return $kept
}

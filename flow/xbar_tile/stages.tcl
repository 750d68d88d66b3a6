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
# Inverters and buffers that a stage register drives go beside it, so that the hop to the next
# stage starts at the stage. Left to the incremental placement, an inverter between two event-line
# stages stood 156 um west of both, and the hop through it missed setup by 133 ps.
proc gather_stage_gates {stages max_um} {
  set block [ord::get_db_block]
  set limit [expr {round($max_um * [$block getDbUnitsPerMicron])}]
  set moved 0
  foreach stage $stages {
    lassign [$stage getLocation] stage_x stage_y
    foreach iterm [$stage getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {$gate eq $stage || ![regexp {^(INV|BUF)x} [[$gate getMaster] getName]]
            || [$gate getPlacementStatus] in {FIRM LOCKED FIXED}} {
          continue
        }
        lassign [$gate getLocation] x y
        if {abs($x - $stage_x) + abs($y - $stage_y) > $limit} {
          $gate setLocation $stage_x $stage_y
          incr moved
        }
      }
    }
  }
  puts "$moved gates moved beside their stage registers"
}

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

# the middle of the channel above a slice, by the region's index
proc channel_middle {spans region} {
  expr {([lindex $spans [expr {$region - 1}] 1] + [lindex $spans $region 0]) / 2}
}

# the gap between slices, counted from the south, that a height lies in
proc region_of {spans y} {
  set region 0
  foreach span $spans {
    if {$y >= [lindex $span 1]} {
      incr region
    }
  }
  return $region
}

# Nets that cross a whole slice run on M7 from one channel to the next. The repairs keep off them,
# since their buffers could only stand in the strips beside the slices and at the channels' ends,
# where such buffer chains crowded the channel above u_slice3 (the router's shorts on M6 stood at
# both of its ends). An inverter or buffer that drives such a net is sized for the wire. Any other
# driver, a slice pin among them, gets a buffer beside it for the far loads in each channel, and that
# buffer's net is kept. Loads further away get a repeater in each channel between. A group is kept
# only while its last hop stays within max_um: one net kept across two slices and along a channel
# to six registers (180 fF) took 909 ps. Nets with more than eight loads are left to the repairs.
proc keep_crossing_nets {slice_pattern {max_um 300}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  # The hops run north and south over the slices, never in the port strips beside them, which the
  # ports' wires fill: a hop at a driver's x in the west strip left the router with shorts there.
  set spans {}
  foreach inst [$block getInsts] {
    if {[regexp $slice_pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend spans [list [$box yMin] [$box yMax]]
      set hop_x_min [expr {[$box xMin] + $units}]
      set hop_x_max [expr {[$box xMax] - $units}]
    }
  }
  set spans [lsort -integer -index 0 $spans]
  set kept {}
  set buffered 0
  set refused 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] > 9 || [$net getBTermCount] > 0 || [$net isDoNotTouch]} {
      continue
    }
    set driver NULL
    set loads {}
    set block_load 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[[$iterm getInst] getMaster] isBlock]} {
        set block_load 1
      } else {
        lappend loads $iterm
      }
    }
    if {$block_load || $driver eq "NULL" || ![llength $loads]} {
      continue
    }
    set driver_box [$driver getBBox]
    set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
    set hop_x [expr {min(max($driver_x, $hop_x_min), $hop_x_max)}]
    set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
    set driver_region [region_of $spans $driver_y]

    # the far loads by the channel or band they stand in; a group more than one slice away gets a
    # repeater at the driver's x in each channel between, and each group is kept only while the
    # wire of its last hop stays short enough for one driver
    set groups [dict create]
    set near 0
    foreach iterm $loads {
      set box [$iterm getBBox]
      set region [region_of $spans [$box yMin]]
      if {$region != $driver_region} {
        dict lappend groups $region $iterm
      } else {
        incr near
      }
    }
    set kept_groups [dict create]
    dict for {region group} $groups {
      set xs [list $driver_x]
      if {abs($region - $driver_region) == 1} {
        set ys [list $driver_y]
      } else {
        set ys [list [expr {$region > $driver_region ? [lindex $spans [expr {$region - 1}] 0] : [lindex $spans $region 1]}]]
      }
      foreach iterm $group {
        set box [$iterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
      set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
      if {$length <= $max_um} {
        dict set kept_groups $region $group
      } else {
        incr near [llength $group]
        incr refused
      }
    }
    if {![dict size $kept_groups]} {
      continue
    }
    set hops [expr {abs([lindex [dict keys $kept_groups] 0] - $driver_region)}]
    if {$near == 0 && [dict size $kept_groups] == 1 && $hops == 1
        && [regexp {^(INV|BUF)x} [[[$driver getInst] getMaster] getName]]} {
      lappend kept $net
      continue
    }
    dict for {region group} $kept_groups {
      set pins [lmap iterm $group {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
      set step [expr {$region > $driver_region ? 1 : -1}]
      set y $driver_y
      for {set from $driver_region} {$from != $region} {incr from $step} {
        set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pins \
          -location [list [expr {double($hop_x) / $units}] [expr {double($y) / $units}]] \
          -buffer_name hop -net_name hop]
        lappend kept [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
        incr buffered
        if {$from + $step != $region} {
          set y [channel_middle $spans [expr {$from + $step}]]
        }
      }
    }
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
  puts "$refused groups of far loads left to the repairs, their wire too long"
  return $kept
}

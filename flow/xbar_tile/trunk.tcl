# Clock spine of the top, after the plan: a balanced spine on the tile's centre line with drivers in
# the channels, the slices' clock pins fed from it, and the top's registers balanced to the slices'.
#
# Built as one tree from the clock port, the top's tree reached the band and the channels through the
# west port strip, 520 um away from the port: 23 to 27 levels and 1.06 to 1.10 ns at SS for the top's
# registers, against 660 to 700 ps for the slices' pins, which it then balanced to the slices' latest
# registers. Every port budget and every path between the levels paid the derates on that latency.
#
# The spine runs west along the clock port's channel to the centre line, and north and south from a hub
# there over the slices, on the top layer of the signal grid, to a driver in each channel and at the head
# of the band. Each region (the band and the three channels) gets a tap there, with its registers moved
# onto it, and the tree builder builds one tree under each tap. Each slice's pin has a driver of its
# own. The regions' and the slices' registers are then balanced to the latest of them at SS and at FF
# by delay stages at their taps and pins: cell stages, whose delay shrinks at FF as the channels' small
# trees do, and wire stages, which keep their delay at FF as the band's long tree does. Balanced at SS
# by cell stages alone, a channel came 196 ps ahead of the band at FF.

# a buffer at x, y (um) fed from the net input; returns its output net
proc trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_trunk_$name]
  set net [odb::dbNet_create $block clknet_trunk_$name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  return $net
}

# a buffer at x, y (um) put in front of the pin iterm; returns the buffer's input net
proc trunk_pad {name master iterm x y} {
  set net [$iterm getNet]
  $iterm disconnect
  set out [trunk_buffer $name $master $x $y $net]
  $iterm connect $out
  return $net
}

proc um {dbu} {
  expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# late arrival at SS (the latest of the corners) at an iterm
proc late_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

# the region of a place: the band under u_slice3, else the channel under u_slice0, 1 or 2 nearest to
# it (the port strips on the west and east edges join the nearest channel)
proc clock_region {y heads} {
  if {$y < [dict get $heads 3] + 6.0} {
    return band
  }
  set best band
  set nearest [expr {abs($y - [dict get $heads 3])}]
  foreach index {0 1 2} {
    set distance [expr {abs($y - [dict get $heads $index])}]
    if {$distance < $nearest} {
      set best channel$index
      set nearest $distance
    }
  }
  return $best
}

# The egress port registers, which egr_ready loads and which drive the egr_ ports, have a tap of their
# own. Left in the band's tree they came 20 ps ahead of the reference register at SS and 48 ps behind
# it at FF, since the band's tree is mostly wire there, and their egr_ready paths carried 135 ps of hold
# cells at SS. With their own tap they are balanced like a region, at both corners.
set ::egress_fast_lead 13.0
set ::slice_slow_lag 10.0
set ::egress_pattern {^g_stream\[\d+\]\.u_fifo\.(port_|skid_valid|beat_taken|packet_taken|occupancy)}

# the region of a register: the egress port registers by name, the others by place
proc register_region {inst heads} {
  if {[regexp $::egress_pattern [string map {\\ {}} [$inst getName]]]} {
    return egress
  }
  return [clock_region [um [lindex [$inst getLocation] 1]] $heads]
}

# mean late arrival at the registers of core_clk in each region, clock gates and macros left out
proc region_arrivals {heads {property arrival_max_rise}} {
  set sums [dict create]
  foreach pin [all_registers -clock_pins -rise_clock core_clk -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set late [get_property $pin $property]
    if {$late eq ""} {
      continue
    }
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    dict lappend sums [register_region $inst $heads] $late
  }
  set means [dict create]
  dict for {region times} $sums {
    dict set means $region [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

# the slice's registers from its views: mean late arrival from the clock pin at SS
proc slice_register_latency {path} {
  if {![file isfile $path]} {
    error "trunk: the slice's clock arrival is missing: $path"
  }
  set channel [open $path]
  set latency ""
  while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq "core_clk"} {
      set latency [lindex $line 2]
    }
  }
  close $channel
  if {$latency eq ""} {
    error "trunk: no core_clk line in $path"
  }
  return $latency
}

# The spine and the region taps, with the slices' clock pins detached beforehand (list of {inst pin
# net}). Every other load of the port's net moves to the tap of its region. Returns a dict: heads
# (y of the channel or band head under each slice), pins (slice index -> iterm), drivers (slice index
# -> the buffer at its pin), taps (region -> tap buffer), nets (region -> the tap's net name).
proc build_clock_spine {detached port_name} {
  set block [ord::get_db_block]
  set port_net [$block findNet $port_name]
  set pins [dict create]
  foreach entry $detached {
    lassign $entry inst pin
    dict set pins [name_index $inst $::slice_pattern] [$inst findITerm $pin]
  }
  if {[dict size $pins] != 4} {
    error "trunk: [dict size $pins] slice clock pins detached, 4 expected"
  }

  # pin places, and the channel (or the band's head) under each slice
  foreach index {0 1 2 3} {
    set box [[dict get $pins $index] getBBox]
    dict set pin_x $index [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    dict set heads $index [expr {[um [$box yMin]] - 6.0}]
  }
  set port_box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  set port_x [um [$port_box xMin]]
  set port_y [um [$port_box yMin]]
  if {abs($port_y - [dict get $heads 1]) > 6.0} {
    error "trunk: the clock port at y $port_y is not in the channel under u_slice1"
  }

  # west along the port's channel to the hub on the centre line, a stage every 85 um or so
  set y [dict get $heads 1]
  set hub_x [expr {[dict get $pin_x 1] + 4.0}]
  set net [trunk_buffer root BUFx12_ASAP7_75t_L [expr {$port_x - 8.0}] $y $port_net]
  set span [expr {$port_x - 8.0 - $hub_x}]
  set stages [expr {max(1, int(ceil($span / 85.0)) - 1)}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set net [trunk_buffer west$stage BUFx12_ASAP7_75t_L [expr {$port_x - 8.0 - $span * $stage / ($stages + 1)}] $y $net]
  }
  set hub [trunk_buffer hub BUFx16f_ASAP7_75t_L $hub_x $y $net]

  # drivers in the channels north and south of the hub, and at the band's head
  set drivers [dict create 1 $hub]
  dict set drivers 0 [trunk_buffer north BUFx16f_ASAP7_75t_L $hub_x [dict get $heads 0] $hub]
  dict set drivers 2 [trunk_buffer south BUFx16f_ASAP7_75t_L $hub_x [dict get $heads 2] $hub]
  dict set drivers 3 [trunk_buffer band BUFx16f_ASAP7_75t_L $hub_x [dict get $heads 3] [dict get $drivers 2]]

  # each slice pin and each region's tap one stage behind its driver
  set taps [dict create]
  set nets [dict create]
  set slice_buffers [dict create]
  foreach index {0 1 2 3} {
    set driver [dict get $drivers $index]
    set head [dict get $heads $index]
    [dict get $pins $index] connect \
      [trunk_buffer slice$index BUFx12_ASAP7_75t_L [expr {[dict get $pin_x $index] - 4.0}] $head $driver]
    dict set slice_buffers $index [$block findInst clkbuf_trunk_slice$index]
    set region [expr {$index == 3 ? "band" : "channel$index"}]
    set tap_y [expr {$index == 3 ? $head - 6.0 : $head}]
    dict set nets $region [trunk_buffer tap_$region BUFx12_ASAP7_75t_L [expr {$hub_x + 4.0}] $tap_y $driver]
    dict set taps $region [$block findInst clkbuf_trunk_tap_$region]
  }
  dict set nets egress [trunk_buffer tap_egress BUFx12_ASAP7_75t_L [expr {$hub_x + 8.0}] \
    [expr {[dict get $heads 3] - 6.0}] [dict get $drivers 3]]
  dict set taps egress [$block findInst clkbuf_trunk_tap_egress]

  # every other load of the port's net moves to its region's tap
  set moved [dict create]
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [$inst getName] eq "clkbuf_trunk_root"} {
      continue
    }
    set region [register_region $inst $heads]
    $iterm disconnect
    $iterm connect [dict get $nets $region]
    dict incr moved $region
  }
  puts "trunk: loads moved to the taps: [join [lmap {region count} $moved {list $region $count}] {, }]"
  set names [dict create]
  dict for {region net} $nets {
    dict set names $region [$net getName]
  }
  return [dict create heads $heads pins $pins drivers $slice_buffers taps $taps nets $names]
}

# nets behind clock gates with more loads than a gate should drive alone, for trees of their own
proc wide_gated_nets {limit} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] - 1 > $limit} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# register clock pins under a clock net, through the buffers of its tree
proc tree_register_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set out [$inst findITerm Y]
    if {[string match BUF* [[$inst getMaster] getName]] && $out ne "NULL" && [$out getNet] ne "NULL"} {
      lappend pins {*}[tree_register_pins [$out getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins "[$inst getName]/CLK"
    }
  }
  return $pins
}

# The tree builder gives each wide gated net a tree of its own, behind the gate, so its registers come
# one gate and a subtree later than the other registers of the region: 112 ps of hold on the egress
# port registers. Such a gate's clock pin moves up the region's tree, a level for each 40 ps or so by
# which its registers are late against the mean of the region's registers.
proc raise_clock_gates {gated_nets spine rounds} {
  set block [ord::get_db_block]
  set heads [dict get $spine heads]
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set means [region_arrivals $heads]
    set raised 0
    set worst 0.0
    foreach name $gated_nets {
      set net [$block findNet $name]
      set gate ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set gate [$iterm getInst]
        }
      }
      if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        continue
      }
      set times [lmap pin [tree_register_pins $net] {get_property [get_pins $pin] arrival_max_rise}]
      if {[llength $times] == 0} {
        continue
      }
      set late [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set region [clock_region [um [lindex [$gate getLocation] 1]] $heads]
      set gap [expr {$late - [dict get $means $region]}]
      set worst [expr {max($worst, $gap)}]
      set levels [expr {round($gap / 40.0)}]
      set clock [$gate findITerm CLK]
      set parent [[$clock getNet] getName]
      for {set level 0} {$level < $levels} {incr level} {
        set parent [clock_parent $block $parent]
      }
      if {$parent ne [[$clock getNet] getName]} {
        $clock disconnect
        $clock connect [$block findNet $parent]
        incr raised
      }
    }
    puts [format "trunk: round %d, gated registers up to %.1f ps late, %d gates raised" $round $worst $raised]
    if {$raised == 0} {
      break
    }
  }
}

# the slice's registers from its views at the fast corner: mean early arrival from the clock pin
proc slice_register_early {path} {
  set channel [open $path]
  set early ""
  while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq "core_clk"} {
      set early [expr {2 * [lindex $line 1] - [lindex $line 2]}]
    }
  }
  close $channel
  if {$early eq ""} {
    error "trunk: no core_clk line in $path"
  }
  return $early
}

proc early_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_min_rise]
}

# Arrivals of the regions and the slices at SS (late) and FF (early), on wires estimated from the
# placement, or on the wires as they stand (extracted) with estimate 0
proc spine_arrivals {spine slice_late slice_early {estimate 1}} {
  set heads [dict get $spine heads]
  if {$estimate} {
    estimate_parasitics -placement
  }
  set slow [region_arrivals $heads arrival_max_rise]
  set fast [region_arrivals $heads arrival_min_rise]
  dict for {index iterm} [dict get $spine pins] {
    dict set slow slice$index [expr {[late_arrival $iterm] + $slice_late}]
    dict set fast slice$index [expr {[early_arrival $iterm] + $slice_early}]
  }
  return [list $slow $fast]
}

proc spine_spread {arrivals} {
  expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}
}

# The spine of a built top, found by its cells' names: the heads, the slices' clock pins, the
# drivers of those pins and the regions' taps
proc spine_from_block {} {
  set block [ord::get_db_block]
  set spine [dict create heads {} pins {} drivers {} taps {}]
  foreach index {0 1 2 3} {
    set iterm [[$block findInst u_slice$index] findITerm core_clk]
    dict set spine heads $index [expr {[um [[$iterm getBBox] yMin]] - 6.0}]
    dict set spine pins $index $iterm
    dict set spine drivers $index [$block findInst clkbuf_trunk_slice$index]
  }
  foreach region {band egress channel0 channel1 channel2} {
    set tap [$block findInst clkbuf_trunk_tap_$region]
    if {$tap eq "NULL"} {
      error "trunk: no tap for $region"
    }
    dict set spine taps $region $tap
  }
  return $spine
}

# A delay stage in front of iterm. A cell stage is a BUFx12 beside the pin (about 30 ps at SS and
# 13 ps at FF); a wire stage is a BUFx16f a step away along the row, alternating sides, so that its
# delay is mostly wire and keeps nearly the same at both corners, like the band's wire-heavy tree.
proc spine_stage {name kind iterm side step} {
  set box [[$iterm getInst] getBBox]
  set x [um [$box xMin]]
  set y [um [$box yMin]]
  if {$kind eq "cell"} {
    trunk_pad $name BUFx12_ASAP7_75t_L $iterm [expr {$x + 1.0}] $y
  } else {
    set die [[ord::get_db_block] getDieArea]
    set x_new [expr {$x + $side * $step}]
    if {$x_new < [um [$die xMin]] + 2.0 || $x_new > [um [$die xMax]] - 8.0} {
      set x_new [expr {$x - $side * $step}]
    }
    trunk_pad $name BUFx16f_ASAP7_75t_L $iterm $x_new $y
  }
}

# The arrivals as the balance aims them. The egress port registers aim a cell stage ahead of the
# others at FF and level with them at SS, since egr_ready's paths have no room at SS for the hold
# cells that a late capture at FF asks for. The slices aim 10 ps behind the top's registers at SS:
# their ingress paths, whose setup the slices' own hold cells take up, are the ones short of it.
proc spine_aims {slow fast} {
  if {[dict exists $fast egress]} {
    dict set fast egress [expr {[dict get $fast egress] + $::egress_fast_lead}]
  }
  foreach name [dict keys $slow slice*] {
    dict set slow $name [expr {[dict get $slow $name] - $::slice_slow_lag}]
  }
  return [list $slow $fast]
}

# One round of the balance: each region or slice more than 15 ps early at SS or FF gets the mix of
# cell stages and wire stages that fits both of its gaps best (cell: 30 ps at SS, 12.7 ps at FF; wire:
# about 50 and 38). Returns the number of stages inserted; sides is the name of the caller's dict of
# the side on which each region's next wire stage goes.
proc spine_pad_round {spine slow fast tag step sides_name} {
  upvar $sides_name sides
  set cell {30.0 12.7}
  set wire {50.0 38.0}

  lassign [spine_aims $slow $fast] slow fast
  set target_slow [tcl::mathfunc::max {*}[dict values $slow]]
  set target_fast [tcl::mathfunc::max {*}[dict values $fast]]
  puts "trunk: $tag SS [join [lmap {n t} $slow {format "%s %.1f" $n $t}] {, }]"
  puts "trunk: $tag FF [join [lmap {n t} $fast {format "%s %.1f" $n $t}] {, }]"
  puts [format "trunk: %s spread SS %.1f FF %.1f" $tag [spine_spread $slow] [spine_spread $fast]]
  set inserted 0
  dict for {name time} $slow {
    set gap_slow [expr {$target_slow - $time}]
    set gap_fast [expr {$target_fast - [dict get $fast $name]}]
    if {$gap_slow <= 15.0 && $gap_fast <= 15.0} {
      continue
    }
    set best {0 0}
    set best_cost [expr {max($gap_slow, $gap_fast)}]
    for {set nc 0} {$nc <= 12} {incr nc} {
      for {set nw 0} {$nw <= 12} {incr nw} {
        set d_slow [expr {$nc * [lindex $cell 0] + $nw * [lindex $wire 0]}]
        set d_fast [expr {$nc * [lindex $cell 1] + $nw * [lindex $wire 1]}]
        set cost [expr {max(abs($d_slow - $gap_slow), abs($d_fast - $gap_fast))}]
        if {$cost < $best_cost - 1.0} {
          set best [list $nc $nw]
          set best_cost $cost
        }
      }
    }
    lassign $best nc nw
    if {$nc + $nw == 0} {
      continue
    }
    if {[string match slice* $name]} {
      set iterm [[dict get $spine drivers [string range $name 5 end]] findITerm A]
    } else {
      set iterm [[dict get $spine taps $name] findITerm A]
    }
    if {![dict exists $sides $name]} {
      dict set sides $name 1
    }
    puts [format "trunk: %s gaps SS %.1f FF %.1f: %d cell and %d wire stages" $name $gap_slow $gap_fast $nc $nw]
    for {set stage 0} {$stage < $nw} {incr stage} {
      spine_stage ${name}_w${tag}_$stage wire $iterm [dict get $sides $name] $step
      dict set sides $name [expr {-[dict get $sides $name]}]
      incr inserted
    }
    for {set stage 0} {$stage < $nc} {incr stage} {
      spine_stage ${name}_c${tag}_$stage cell $iterm 1 0
      incr inserted
    }
  }
  return $inserted
}

# Balances the regions and the slices at both corners on wires estimated from the placement, in up
# to the given number of rounds, and fails if they end more than 30 ps apart at either corner. It
# stops once the aimed arrivals lie within 25 ps at both corners, since a cell stage (30 ps at SS,
# 12.7 at FF) then overshoots at one corner what it closes at the other.
proc balance_clock_regions {spine slice_late slice_early step rounds} {
  set sides [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    lassign [spine_arrivals $spine $slice_late $slice_early] slow fast
    lassign [spine_aims $slow $fast] aimed_slow aimed_fast
    if {$round > 0 && [spine_spread $aimed_slow] <= 25.0 && [spine_spread $aimed_fast] <= 25.0} {
      puts [format "trunk: %d spread SS %.1f FF %.1f, settled" $round [spine_spread $aimed_slow] [spine_spread $aimed_fast]]
      break
    }
    if {[spine_pad_round $spine $slow $fast $round $step sides] == 0} {
      break
    }
  }
  lassign [spine_arrivals $spine $slice_late $slice_early] slow fast
  foreach arrivals [list $slow $fast] {
    if {[spine_spread $arrivals] > 30.0} {
      error "trunk: the regions' and slices' registers are still [format %.1f [spine_spread $arrivals]] ps apart"
    }
  }
  return [list $slow $fast]
}

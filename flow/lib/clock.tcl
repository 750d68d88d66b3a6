# SRAM clock pins leave the tree before it is built, so that the builder does not balance them as
# sinks of their own, and are hung afterwards on a net some levels above the leaf nets of the
# registers that drive them.
proc detach_macro_clocks {masters pins} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      lappend detached [list $inst $pin [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
  return $detached
}

# leaf clock net of the registers that launch into the macro's address pins, the most common one
proc launching_leaf {inst} {
  set counts [dict create]
  foreach net [launching_clock_nets $inst] {
    dict incr counts $net
  }
  set best ""
  set most 0
  dict for {net count} $counts {
    if {$count > $most} {
      set best $net
      set most $count
    }
  }
  return $best
}

# clock nets of the registers behind the macro's address pins, one entry a register
proc launching_clock_nets {inst} {
  set nets {}
  foreach register [launching_registers $inst] {
    lappend nets [[[$register findITerm CLK] getNet] getName]
  }
  return $nets
}

proc launching_registers {inst} {
  set block [ord::get_db_block]
  set registers {}
  foreach pin [address_pins $inst] {
    foreach start [get_fanin -to $pin -startpoints_only -only_cells] {
      set register [$block findInst [get_full_name $start]]
      if {$register ne "NULL" && [$register findITerm CLK] ne "NULL" && [[$register findITerm CLK] getNet] ne "NULL"} {
        lappend registers $register
      }
    }
  }
  return [lsort -unique $registers]
}

proc address_pins {inst} {
  return [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input && name =~ *addr*"]
}

# the net on the clock input of the driver of net (A of a buffer, CLK of a gate), or net at the root
proc clock_parent {block net_name} {
  set net [$block findNet $net_name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach pin {CLK A} {
        set input [[$iterm getInst] findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          return [[$input getNet] getName]
        }
      }
    }
  }
  return $net_name
}

# Each macro gets a clock buffer of its own beside its clock pins, fed from the net levels above the
# leaf of its launching registers: hung on that net directly, the pins' long wire made them late.
proc attach_macro_clocks {detached levels buffer_master} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_master]
  set drivers [dict create]
  foreach entry $detached {
    lassign $entry inst pin original
    set name [$inst getName]
    if {![dict exists $drivers $name]} {
      set net [launching_leaf $inst]
      if {$net eq ""} {
        error "no launching registers found for $name"
      }
      for {set level 0} {$level < $levels} {incr level} {
        set net [clock_parent $block $net]
      }
      set index [dict size $drivers]
      set buffer [odb::dbInst_create $block $master clkbuf_macro_$index]
      set macro_net [odb::dbNet_create $block clknet_macro_$index]
      $macro_net setSigType CLOCK
      [$buffer findITerm A] connect [$block findNet $net]
      [$buffer findITerm Y] connect $macro_net

      # the pins face the channel: east of a mirrored macro, west of the others
      set box [[$inst findITerm $pin] getBBox]
      set gap [expr {2 * $units}]
      if {[$inst getOrient] eq "MY"} {
        set x [expr {[$box xMax] + $gap}]
      } else {
        set x [expr {[$box xMin] - $gap - [$master getWidth]}]
      }
      $buffer setLocation $x [$box yMin]
      $buffer setPlacementStatus PLACED
      dict set drivers $name $macro_net
      puts "clock: $name from $net"
    }
    [$inst findITerm $pin] connect [dict get $drivers $name]
  }
}

# Advance of each macro clock pin over the clock arrival at the registers that launch into it: the
# least over the earliest register, and the mean and most over the mean of the registers. Early
# arrivals come from the fast corner and late ones from the slow corner.
proc report_macro_clock_advance {masters clock_pins corner} {
  set arrival [expr {$corner eq "fast" ? "arrival_min_rise" : "arrival_max_rise"}]
  set least 1e9
  set advances {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach clock_pin $clock_pins {
      set iterm [$inst findITerm $clock_pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set macro_arrival [get_property [get_pins [$inst getName]/$clock_pin] $arrival]
      set sum 0.0
      set count 0
      set earliest 1e9
      foreach register [launching_registers $inst] {
        set register_arrival [get_property [get_pins [$register getName]/CLK] $arrival]
        set sum [expr {$sum + $register_arrival}]
        set earliest [expr {min($earliest, $register_arrival)}]
        incr count
      }
      if {$count > 0} {
        set advance [expr {$sum / $count - $macro_arrival}]
        set least [expr {min($least, $earliest - $macro_arrival)}]
        lappend advances $advance
      }
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$advances] / [llength $advances]}]
  puts "figure macro_clock_advance_${corner}_ps [format %.1f $least]"
  puts "figure macro_clock_advance_mean_${corner}_ps [format %.1f $mean]"
  puts "figure macro_clock_advance_most_${corner}_ps [format %.1f [tcl::mathfunc::max {*}$advances]]"
  return $least
}

# Macros whose clock is less than target ahead of their earliest launching register at the fast
# corner have their buffer fed from one level higher, for up to rounds rounds.
proc raise_macro_clocks {masters clock_pin_names target rounds} {
  set block [ord::get_db_block]
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set raised 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ni $masters} {
        continue
      }
      set clock_pin ""
      foreach pin $clock_pin_names {
        if {[$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
          set clock_pin $pin
          break
        }
      }
      set macro_arrival [get_property [get_pins [$inst getName]/$clock_pin] arrival_min_rise]
      set earliest 1e9
      foreach register [launching_registers $inst] {
        set earliest [expr {min($earliest, [get_property [get_pins [$register getName]/CLK] arrival_min_rise])}]
      }
      if {$earliest - $macro_arrival >= $target} {
        continue
      }
      foreach iterm [[[$inst findITerm $clock_pin] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set input [[$iterm getInst] findITerm A]
          set parent [clock_parent $block [[$input getNet] getName]]
          if {$parent ne [[$input getNet] getName]} {
            $input disconnect
            $input connect [$block findNet $parent]
            incr raised
          }
        }
      }
    }
    puts "clock: round $round raised $raised macro clocks"
    if {$raised == 0} {
      break
    }
  }
  estimate_parasitics -placement
}

# Macro clock buffers raised onto one net of the upper tree can load it beyond the slew limit. A net
# that feeds more than limit of them gets a copy of its driver, fed from the same net, for the macro
# buffers east of their median, placed amid them.
proc split_macro_clock_nets {limit} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver NULL
    set macro_buffers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[string match clkbuf_macro_* [[$iterm getInst] getName]]} {
        lappend macro_buffers $iterm
      }
    }
    if {[llength $macro_buffers] <= $limit || $driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      continue
    }

    set ranked {}
    foreach iterm $macro_buffers {
      lappend ranked [list $iterm [lindex [[$iterm getInst] getLocation] 0]]
    }
    set ranked [lsort -integer -index 1 $ranked]
    set moved [lrange $ranked [expr {[llength $ranked] / 2}] end]

    set index 0
    while {[$block findInst clkbuf_split_$index] ne "NULL"} {
      incr index
    }
    set original [$driver getInst]
    set copy [odb::dbInst_create $block [$original getMaster] clkbuf_split_$index]
    set copy_net [odb::dbNet_create $block clknet_split_$index]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$original findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach entry $moved {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    set sum_x 0
    set sum_y 0
    foreach entry $moved {
      lassign [[[lindex $entry 0] getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
    $copy setPlacementStatus PLACED
    puts "clock: [$net getName] feeds [llength $macro_buffers] macro buffers, [llength $moved] moved to a copy of its driver"
    incr split
  }
  estimate_parasitics -placement
  return $split
}

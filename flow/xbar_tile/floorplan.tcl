source [file dirname [info script]]/setup.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $top
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set slice [[ord::get_db] findMaster $slice_block]
set slice_width [expr {[$slice getWidth] / $units}]
set slice_height [expr {[$slice getHeight] / $units}]

# Outline: a port strip on the west, north and east edges, four slices with channels between them
# and the egress band at the south. Every offset is a multiple of the M4 and M5 pitch (0.048 um),
# so that the slices' edge pins stay on the top's tracks; the strip is also a whole number of sites.
set strip 5.184
set channel 12.0
set band 140.016
set north 4.992
set margin 0.432
set margin_y 0.54
set width [expr {$slice_width + 2 * $strip}]
set height [expr {$band + 4 * $slice_height + 3 * $channel + $north}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin_y [expr {$width - $margin}] [expr {$height - $margin_y}]]
source $kit/openRoad/make_tracks.tcl

# slices north to south, u_slice0 at the top, all in R0 so that each column's pins line up
set slice_x $strip
proc slice_y {index} {
  global band slice_height channel
  expr {$band + (3 - $index) * ($slice_height + $channel)}
}
foreach inst [instances_of $slice_block] {
  set index [name_index $inst $slice_pattern]
  place_macro -macro_name [$inst getName] -location [list $slice_x [slice_y $index]] -orientation R0
}

# Each stream's FIFO is a column of its three SRAMs below the column's chain pins on u_slice3.
# The four streams of a slice channel stand as two pairs, each pair facing a logic gap of its own:
# west SRAM in MY, east SRAM in R0, since the pins are on the west edge.
set fifo [[ord::get_db] findMaster $fifo_ram]
set fifo_width [expr {[$fifo getWidth] / $units}]
# stacked 28.08 um apart, the next multiple of the M4 pitch above their height
set fifo_pitch 28.08
set fifo_bottom 8.64
set gap 12.0
set site 0.054

# Offsets are whole sites. One site more than the width keeps two SRAMs that stand back to back
# apart by more than the M1 to M3 spacing: rounded up alone, their obstructions stood 10 nm apart.
set fifo_sites [expr {int(ceil($fifo_width / $site)) + 1}]
set gap_sites [expr {int(ceil($gap / $site))}]
set chain_bits 136
set stream_x [dict create]
for {set stream 0} {$stream < 16} {incr stream} {
  set sum 0.0
  for {set bit 0} {$bit < $chain_bits} {incr bit} {
    set sum [expr {$sum + [lindex [mterm_centre $slice "col_out\[[expr {$stream * $chain_bits + $bit}]\]"] 0]}]
  }
  dict set stream_x $stream [expr {$slice_x + $sum / $chain_bits}]
}

set pair_span [dict create]
set fifo_place [dict create]
for {set group 0} {$group < 4} {incr group} {
  set members {}
  foreach stream [dict keys $stream_x] {
    if {$stream / 4 == $group} {
      lappend members [list $stream [dict get $stream_x $stream]]
    }
  }
  set members [lsort -real -index 1 $members]
  set centre 0.0
  foreach member $members {
    set centre [expr {$centre + [lindex $member 1] / 4}]
  }
  set left [expr {$centre - (4 * $fifo_width + 2 * $gap) / 2}]
  foreach member $members slot {0 1 2 3} {
    set sites [expr {round($left / $site) + $slot * $fifo_sites + ($slot >= 1 ? $gap_sites : 0) + ($slot >= 3 ? $gap_sites : 0)}]
    set x [expr {$sites * $site}]
    dict set fifo_place [lindex $member 0] [list $x [expr {$slot % 2 ? "R0" : "MY"}]]
    set pair_left [expr {$left + ($slot / 2) * (2 * $fifo_width + $gap)}]
    set pair_centre [expr {$pair_left + $fifo_width + $gap / 2}]
    if {$slot % 2 == 0} {
      dict set pair_span [lindex $member 0] [list $pair_left $pair_centre]
    } else {
      dict set pair_span [lindex $member 0] [list $pair_centre [expr {$pair_left + 2 * $fifo_width + $gap}]]
    }
  }
}

foreach inst [instances_of $fifo_ram] {
  set stream [name_index $inst $stream_pattern]
  set bank [name_index $inst $bank_pattern]
  lassign [dict get $fifo_place $stream] x orientation
  place_macro -macro_name [$inst getName] -location [list $x [expr {$fifo_bottom + $bank * $fifo_pitch}]] \
    -orientation $orientation
}

# rows cut clear of the macros; short rows beside them are avoided by the placement above
tapcell -distance 20 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 0.54

# scan flops in place of the plain ones, before any register is placed
swap_scan_flops scan_en

# Registers that meet a slice's south edge stand in a strip in the middle of the channel below it,
# or on top of the band for u_slice3, each beneath its slice pin: the foreign-bus stages, the last
# stages of the grant lines, the event and register bus registers and the reset stage of each slice.
# Registers shared by several slices are left to the placer. They are placed here and held there,
# so that the wires to the slices stay short.
proc is_register {inst} {
  regexp {^SDFH} [[$inst getMaster] getName]
}

# the driver of a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Synthesis put an inverter and a buffer between u_slice3's reset stage and its pin, since the
# register port shares that reset, and the stage was left to the placer 215 um from the pin.
proc back_through_inverters {inst} {
  for {set step 0} {$step < 3 && ![is_register $inst]} {incr step} {
    if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
      break
    }
    set source [net_driver [[$inst findITerm A] getNet]]
    if {$source eq "NULL" || [[[$source getInst] getMaster] isBlock]} {
      break
    }
    set inst [$source getInst]
  }
  return $inst
}

# Registers on the nets of the slice's south-edge pins, directly or through one gate, since the
# synchronous resets and the inverting scan flops put a gate between many of them and the pin.
proc edge_registers {slice_inst} {
  set found [dict create]
  foreach iterm [$slice_inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [mterm_centre [$slice_inst getMaster] [[$iterm getMTerm] getName]] x y
    if {$y > 1.0} {
      continue
    }
    set reached {}
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {$inst eq $slice_inst || [[$inst getMaster] isBlock]} {
          continue
        }
        if {[is_register $inst]} {
          lappend reached $inst
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            foreach next [[$output getNet] getITerms] {
              if {[is_register [$next getInst]] && ![$next isOutputSignal]} {
                lappend reached [$next getInst]
              }
            }
          }
        }
      }
    } else {
      set driver [net_driver $net]
      if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} {
        set inst [back_through_inverters [$driver getInst]]
        if {[is_register $inst]} {
          lappend reached $inst
        } else {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              set source [net_driver [$input getNet]]
              if {$source ne "NULL" && [is_register [$source getInst]]} {
                lappend reached [$source getInst]
              }
            }
          }
        }
      }
    }
    foreach inst $reached {
      dict set found [$inst getName] [list $inst $x]
    }
  }
  return $found
}

# each register at the free site nearest its target x in the rows between low and high
proc line_up {registers low high} {
  global block units slice_x
  set site_width [[lindex [$block getRows] 0] getSpacing]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= round($low * $units) && [$box yMax] <= round($high * $units)} {
      lappend rows [list $row [$box xMin] [$box xMax] [$box yMin] {}]
    }
  }
  if {![llength $rows]} {
    error "no rows between $low and $high"
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    for {set index 0} {$index < [llength $rows]} {incr index} {
      if {[$box yMin] == [lindex $rows $index 3]} {
        lset rows $index 4 [concat [lindex $rows $index 4] [list [list [$box xMin] [$box xMax]]]]
      }
    }
  }

  set order {}
  foreach {inst x} $registers {
    lappend order [list [expr {round(($slice_x + $x) * $units)}] $inst]
  }
  foreach entry [lsort -integer -index 0 $order] {
    lassign $entry target inst
    set width [[$inst getMaster] getWidth]
    set best ""
    for {set index 0} {$index < [llength $rows]} {incr index} {
      lassign [lindex $rows $index] row x0 x1 y taken
      set x [expr {max($x0, $target - $width / 2)}]
      set x [expr {$x0 + (($x - $x0 + $site_width - 1) / $site_width) * $site_width}]
      foreach span [lsort -integer -index 0 $taken] {
        lassign $span from to
        if {$x < $to && $from < $x + $width} {
          set x [expr {$x0 + (($to - $x0 + $site_width - 1) / $site_width) * $site_width}]
        }
      }
      if {$x + $width <= $x1 && ($best eq "" || abs($x - $target) < abs([lindex $best 1] - $target))} {
        set best [list $index $x]
      }
    }
    if {$best eq ""} {
      error "no room for [$inst getName] between $low and $high"
    }
    lassign $best index x
    lassign [lindex $rows $index] row x0 x1 y taken
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lset rows $index 4 [concat $taken [list [list $x [expr {$x + $width}]]]]
  }
  return [llength $order]
}

set stage_strip 5.4
set owners [dict create]
foreach inst [instances_of $slice_block] {
  set index [name_index $inst $slice_pattern]
  dict for {name entry} [edge_registers $inst] {
    dict lappend owners $name [list $index {*}$entry]
  }
}
set registers [dict create]
dict for {name entries} $owners {
  if {[llength [lsort -unique [lmap entry $entries {lindex $entry 0}]]] == 1} {
    lassign [lindex $entries 0] index inst x
    dict lappend registers $index $inst $x
  }
}
for {set index 0} {$index < 4} {incr index} {
  if {![dict exists $registers $index]} {
    error "no register meets the south edge of u_slice$index"
  }
  if {$index < 3} {
    set low [expr {[slice_y $index] - ($channel + $stage_strip) / 2}]
  } else {
    set low [expr {$band - 0.54 - $stage_strip}]
  }
  puts "u_slice$index edge: [line_up [dict get $registers $index] $low [expr {$low + $stage_strip}]] registers"
}

# The last stage of each slice's events stands in a strip beneath the edge strip at the top of the
# band, under the first stage of its bit, so that the queue writes of the schedulers start in the
# band; without it the placer pulls the schedulers north towards the channels.
set named [dict create]
foreach inst [$block getInsts] {
  dict set named [string map {\\ {}} [$inst getName]] $inst
}
set band_stage {}
dict for {name inst} $named {
  if {![regexp {^(g_event\[(\d)\]\.(cpl_valid|cpl_row|cpl_len|end_valid|end_len)_line)\[(\d+)\](.*)$} $name -> line index field bit tail]} {
    continue
  }
  set width [expr {$field in {cpl_len end_len} ? 16 * 7 : 16}]
  set last [expr {$index < 2 ? 3 - $index : 1}]
  if {$bit / $width != $last} {
    continue
  }
  set first [dict get $named "$line\[[expr {$bit % $width}]\]$tail"]
  set box [$first getBBox]
  lappend band_stage $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $units - $slice_x}]
}
set low [expr {$band - 0.54 - 2 * $stage_strip}]
puts "band event stage: [line_up $band_stage $low [expr {$low + $stage_strip}]] registers"

# Power grid: rails on M1 and M2, M5 and M6 straps where there are cells, M7 straps over the whole
# tile that take the slices' M6 pins, and the supply mesh on M8 and M9 with its pins on M9.
# V6 cuts need 78 nm of pitch to keep the deck's via spacing. The mesh is dense because the chip's
# bumps (50 um apart) must land on it wherever they fall: at a 20 um pitch, whole columns of bumps
# missed the straps and the band's drop was 3.87% against the top's 2.0%. V8 cuts stand 0.342 um
# apart, which gives up 0.1 points of drop for a seventh of the cuts.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 1.9 -spacing 1.0 -pitch 5.8 -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.9 -spacing 1.0 -pitch 5.8 -offset 1.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.342
define_pdn_grid -name fifos -macro -cells [list $fifo_ram] -halo {1.08 0.54 1.08 0.54}
add_pdn_connect -grid fifos -layers {M4 M5}
add_pdn_connect -grid fifos -layers {M5 M6}
define_pdn_grid -name slices -macro -cells [list $slice_block]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# The cells in the gaps between the FIFO SRAM pairs have one M5 strap a gap and sat up to 5 um
# along their rails from it. Where the layout tool can feed the rails' ends beside the SRAMs, its
# hook builds the grid.
set grid_hook [expr {[info exists ::env(FLOW_HOOKS)] ? "$::env(FLOW_HOOKS)/xbar_tile_grid.tcl" : ""}]
if {$grid_hook ne "" && [file exists $grid_hook]} {
  source $grid_hook
} else {
  pdngen
}

# Pins. Those that meet a slice pin stand on the same track, so that the wire is straight:
# ingress and credits of input r beside u_slice(r/2)'s pins of its row, the foreign bus and scan
# chains above u_slice0 and below u_slice3.
proc pin_layer {master name} {
  set mterm [$master findMTerm $name]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      return [[$box getTechLayer] getName]
    }
  }
  error "[$master getName] pin $name has no shape"
}

proc align_pins {ports slice_pins edge origin} {
  global slice units
  set layer [pin_layer $slice [lindex $slice_pins 0]]
  set tracks {}
  foreach pin $slice_pins {
    lassign [mterm_centre $slice $pin] x y
    set along [expr {$edge in {top bottom} ? $x : $y}]
    lappend tracks [expr {round(($origin + $along) * $units)}]
  }
  place_pins_on_tracks $ports $layer $edge $tracks
}

set row_bits 128
set control_bits 11
set credit_bits 16
for {set input 0} {$input < 8} {incr input} {
  set index [expr {$input / 2}]
  set row [expr {$input % 2}]
  set ports [concat [bus_bits ing_data [expr {$input * $row_bits}] $row_bits] \
    [bus_bits ing_ctrl [expr {$input * $control_bits}] $control_bits] \
    [bus_bits crd_ret [expr {$input * $credit_bits}] $credit_bits]]
  set slice_pins [concat [bus_bits ing_data [expr {$row * $row_bits}] $row_bits] \
    [bus_bits ing_ctrl [expr {$row * $control_bits}] $control_bits] \
    [bus_bits crd_ret [expr {$row * $credit_bits}] $credit_bits]]
  align_pins $ports $slice_pins left [slice_y $index]
}

set fbus_bits 1088
set scan_chains 16
align_pins [bus_bits fbus_in 0 $fbus_bits] [bus_bits fbus_in 0 $fbus_bits] top $slice_x
align_pins [bus_bits scan_in 0 $scan_chains] [bus_bits scan_in 0 $scan_chains] top $slice_x
align_pins [bus_bits fbus_out 0 $fbus_bits] [bus_bits fbus_out 0 $fbus_bits] bottom $slice_x
align_pins [bus_bits scan_out 0 $scan_chains] [bus_bits scan_out 0 $scan_chains] bottom $slice_x

# egress streams below their FIFO pair, each in its own half of the pair
set beat_bits 128
set egress_control_bits 8
for {set stream 0} {$stream < 16} {incr stream} {
  set ports [concat [bus_bits egr_data [expr {$stream * $beat_bits}] $beat_bits] \
    [bus_bits egr_ctrl [expr {$stream * $egress_control_bits}] $egress_control_bits] \
    "egr_valid\[$stream\]" "egr_ready\[$stream\]"]
  spread_pins $ports M5 bottom {*}[dict get $pair_span $stream]
}

# east edge: the clock at the channel below u_slice1 with the test and reset inputs beside it,
# the register port at the east end of the band
set clock_y [expr {[slice_y 1] - $channel / 2}]
spread_pins core_clk M4 right [expr {$clock_y - 0.2}] [expr {$clock_y + 0.2}]
spread_pins {test_mode scan_en core_rst_n} M4 right [expr {$clock_y - 5}] [expr {$clock_y + 5}]
set register_ports [concat csr_req csr_we [bus_bits csr_addr 0 16] [bus_bits csr_wdata 0 32] csr_ack \
  [bus_bits csr_rdata 0 32] reg_clk reg_rst_n]
spread_pins $register_ports M4 right 10 [expr {$band - 10}]

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
    puts "unplaced pin [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced pins unplaced"
}

source_hook floorplan
report_stage floorplan
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def

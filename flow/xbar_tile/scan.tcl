# The top's own segment of every chain starts at the scan output of the southern slice, which the
# netlist ties straight to the tile's scan_out port. That pin moves to a head net of its own, the
# top's flops follow it, and the last one drives the port.
proc split_chain_heads {block scan_out chains} {
  set heads {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port_net [get_port_net $block "${scan_out}\[$chain\]"]
    set driver ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }

    # a port buffer in between goes, since the chain's own buffer will drive the port
    if {$driver ne "" && ![[[$driver getInst] getMaster] isBlock] && [[$driver getInst] findITerm A] ne "NULL"} {
      set port_buffer [$driver getInst]
      set driver ""
      foreach iterm [[[$port_buffer findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      odb::dbInst_destroy $port_buffer
    }
    if {$driver eq "" || ![[[$driver getInst] getMaster] isBlock]} {
      error "${scan_out}\[$chain\] is not driven by a slice"
    }
    set head [odb::dbNet_create $block "[[$driver getInst] getName]_scan_head_$chain"]
    $driver disconnect
    $driver connect $head
    lappend heads $head
  }
  return $heads
}

# Flops are sorted west to east into one strip a chain. Each chain runs north in the west half of
# its strip and back south in the east half, in a serpentine of 5 um rows, since it starts at the
# southern slice and ends at the south edge. A synchroniser's stages stay together, first stage first.
# The reg_clk flops close the last chain, whose strip is the eastern one beside the register block,
# so that the chains change clock domain only once, from core_clk to reg_clk. In the shift mode both clocks come from one tester
# edge and reg_clk's tree is the shorter, so that link meets hold, where a link from reg_clk to
# core_clk would miss it by the difference of the two trees.
proc stitch_top_chains {heads scan_out sync_pattern reg_domain} {
  set block [ord::get_db_block]
  set units {}
  set tail_units {}
  set sync_units [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {[regexp $sync_pattern [$inst getName] -> owner stage bit]} {
      dict lappend sync_units "$owner $bit" [list $stage $inst $x $y]
    } elseif {[dict exists $reg_domain [$inst getName]]} {
      lappend tail_units [list $x $y [list $inst]]
    } else {
      lappend units [list $x $y [list $inst]]
    }
  }
  dict for {key stages} $sync_units {
    set stages [lsort -index 0 $stages]
    lassign [lindex $stages 0] stage first x y
    set unit [list $x $y [lmap entry $stages {lindex $entry 1}]]
    if {[dict exists $reg_domain [$first getName]]} {
      lappend tail_units $unit
    } else {
      lappend units $unit
    }
  }
  if {[llength $tail_units] == 0} {
    error "no reg_clk flop found for the chains"
  }

  set units [lsort -integer -index 0 $units]
  set count [llength $units]
  set chains [llength $heads]
  set tail_chain [expr {$chains - 1}]
  set band [expr {round(5.0 * [$block getDbUnitsPerMicron])}]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $units [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set half [expr {[llength $strip] / 2}]
    set ordered {}
    foreach part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] direction {1 -1} {
      set rows {}
      foreach unit $part {
        lassign $unit x y
        set row [expr {$direction * ($y / $band)}]
        lappend rows [list $row [expr {$row % 2 ? -$x : $x}] $unit]
      }
      lappend ordered {*}[lsort -integer -index 0 [lsort -integer -index 1 $rows]]
    }
    if {$chain == $tail_chain} {
      foreach unit [lsort -integer -index 1 [lsort -integer -index 0 $tail_units]] {
        lappend ordered [list 0 0 $unit]
      }
    }

    set previous [lindex $heads $chain]
    foreach entry $ordered {
      foreach inst [lindex $entry 2 2] {
        [$inst findITerm SI] connect $previous
        set previous [get_output_net $block $inst]
      }
    }
    set port_buffer [$block findInst [scan_buffer_name "${scan_out}\[$chain\]"]]
    if {$port_buffer eq "NULL"} {
      drive_port $block "${scan_out}\[$chain\]" $previous
    } else {
      [$port_buffer findITerm A] connect $previous
    }
  }
  puts "scan: $count units in $chains chains after the slices, [llength $tail_units] reg_clk units closing chain $tail_chain"
}

# Once every register has its final place, the top's chains are cut and stitched again in the same
# way, so that no link runs from a register's first place to where a later step moved it: the
# stages placed midway took their chain links along the channels with them, and the repairs then
# buffered those links along the channel above u_slice3.
proc restitch_top_chains {slice_inst_pattern scan_out chains sync_pattern reg_domain} {
  set block [ord::get_db_block]
  set cut 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm SI]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
        incr cut
      }
    }
  }
  set heads {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port_buffer [$block findInst [scan_buffer_name "${scan_out}\[$chain\]"]]
    if {$port_buffer eq "NULL"} {
      error "the buffer of ${scan_out}\[$chain\] is missing"
    }
    [$port_buffer findITerm A] disconnect
    set head NULL
    foreach net [$block getNets] {
      if {[regexp "^${slice_inst_pattern}_scan_head_${chain}\$" [$net getName]]} {
        set head $net
      }
    }
    if {$head eq "NULL"} {
      error "head net of chain $chain not found"
    }
    lappend heads $head
  }
  # scan outputs that are left without a load
  set removed 0
  foreach net [$block getNets] {
    if {[string match *_scan_QN [$net getName]] && [$net getITermCount] == 1} {
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "scan: $cut links cut, $removed idle scan outputs removed"
  stitch_top_chains $heads $scan_out $sync_pattern $reg_domain
}

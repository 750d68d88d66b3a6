# DFFHQNxN becomes SDFHxN of the same flavour: the same D, CLK and QN, with SE on the scan enable
proc swap_scan_flops {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [$block findNet $scan_enable]
  if {$enable_net eq "NULL"} {
    error "scan enable net $scan_enable not found"
  }

  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size flavour]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set connections {}
    foreach pin {D CLK QN} {
      lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    set module [$inst getModule]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }

  set left 0
  foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
      incr left
    }
  }
  if {$left > 0} {
    error "$left registers have no scan twin"
  }
  puts "scan: $swapped flops swapped"
  return $swapped
}

# Chains are cut from the flops sorted west to east into equal strips, each run north to south
# in a serpentine. A synchroniser's stages move as one unit, first stage first, so that nothing
# else hangs on their outputs and no chain ends on a first stage.
proc stitch_scan_chains {chains scan_in scan_out sync_pattern} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  set units {}
  set sync_units [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {[regexp $sync_pattern $name -> owner stage bit]} {
      dict lappend sync_units "$owner $bit" [list $stage $inst $x $y]
    } else {
      lappend units [list $x $y [list $inst]]
    }
  }
  dict for {key stages} $sync_units {
    set stages [lsort -index 0 $stages]
    lassign [lindex $stages 0] stage first x y
    set members {}
    foreach entry $stages {
      lappend members [lindex $entry 1]
    }
    lappend units [list $x $y $members]
  }

  set units [lsort -integer -index 0 $units]
  set count [llength $units]
  set band [expr {round(5.0 * [$block getDbUnitsPerMicron])}]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set strip [lrange $units $first $last]

    # serpentine rows of 5 um from the north edge
    set ordered {}
    foreach unit $strip {
      lassign $unit x y
      set row [expr {-($y / $band)}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend ordered [list $row $key $unit]
    }
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]

    set previous [get_port_net $block "${scan_in}\[$chain\]"]
    foreach entry $ordered {
      foreach inst [lindex $entry 2 2] {
        [$inst findITerm SI] connect $previous
        set previous [get_output_net $block $inst]
      }
    }
    drive_port $block "${scan_out}\[$chain\]" $previous
  }
  puts "scan: $count units in $chains chains"
}

proc get_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc get_output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_QN"]
    $iterm connect $net
  }
  return $net
}

# A port bit's buffer is named without brackets: a name with an index inside it reached the
# extracted SPEF escaped, where timing did not find it, and both of its nets were read without
# parasitics.
proc scan_buffer_name {port_name} {
  return "[string map {[ _ ] {}} $port_name]_scan_buffer"
}

# the port's net loses its tie and gets a buffer from the chain's last output
proc drive_port {block name net} {
  set port_net [get_port_net $block $name]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[llength [$driver getITerms]] <= 3 && [string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] [scan_buffer_name $name]]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
}

# Power and static drop of one level on its final layout. It stands in for the sign-off command's
# power and IR checks at the top, which stop on the locked SRAM power limits because those SRAMs sit
# inside the hardened slice (runs/2026-12-26-top-whole-run.rst).
#
# Power: the typical corner, the final extraction, a switching activity of POWER_ACTIVITY transitions
# a clock period on every net that no clock drives, and the integration notes' SRAM powers. The slice
# level gives its total, which the top takes for each slice instance. Drop: VDD and VSS with the chip's
# bump array as sources (bumps of alternate rails on a 50 um grid over the tile, on M9), each rail
# judged against POWER_DROP_PCT of the supply. Prints 'POWER_IR PASS' or 'POWER_IR FAIL: reason'.

set kit $::env(ASAP7_DIR)
set root [file normalize [file dirname [info script]]/..]
source $root/flow/lib/kit.tcl

proc fail {reason} {
  puts "POWER_IR FAIL: $reason"
  exit 1
}

# inputs
foreach name {POWER_LEVEL POWER_DB POWER_SPEF POWER_SDC POWER_OUT POWER_ACTIVITY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set level $::env(POWER_LEVEL)
if {$level ni {xbar_slice xbar_tile}} {
  fail "no level $level"
}
foreach path [list $::env(POWER_DB) $::env(POWER_SPEF) $::env(POWER_SDC)] {
  if {![file isfile $path]} {
    fail "missing $path"
  }
}
if {$level eq "xbar_tile"} {
  foreach name {POWER_SLICE_LIB POWER_SLICE_MW} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
      fail "$name is not set or names no file"
    }
  }
  if {![info exists ::env(POWER_DROP_PCT)] || ![string is double -strict $::env(POWER_DROP_PCT)]} {
    fail "POWER_DROP_PCT is not set"
  }
}

# SRAM powers of the integration notes, in mW
set sram_mw {fakeram7_64x256 1.2 fakeregfile_64x64 0.3 fakeregfile_32x46 0.2}
set macros [dict get {xbar_slice {fakeram7_64x256 fakeregfile_32x46} xbar_tile {fakeregfile_64x64}} $level]
set supply 0.7

read_kit_corner $macros typical
if {$level eq "xbar_tile"} {
  read_liberty $::env(POWER_SLICE_LIB)
}
read_db $::env(POWER_DB)
read_spef $::env(POWER_SPEF)
read_sdc $::env(POWER_SDC)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)

set activity $::env(POWER_ACTIVITY)
set_power_activity -global -activity $activity
set_power_activity -input -activity $activity

# the cells' own power, from Liberty
set power_report $::env(POWER_OUT)/${level}_power.json
file delete -force $power_report
report_power -format json > $power_report
set handle [open $power_report]
set text [read $handle]
close $handle
# the group totals; the SRAMs' own Liberty power (group Macro) gives way to the integration notes'
proc group_total {text group} {
  set pattern [string map [list @GROUP@ $group] {"@GROUP@": \{[^\}]*"total": ([-+0-9.eE]+)}]
  if {![regexp $pattern $text -> value]} {
    fail "no $group total in the power report"
  }
  return $value
}
set cells_w [expr {[group_total $text Total] - [group_total $text Macro]}]
if {$cells_w <= 0} {
  fail "no power of the cells in $power_report"
}

# the SRAMs' and (at the top) the slices' power, each on its instance
set block [ord::get_db_block]
set macro_w 0.0
set counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $sram_mw $master]} {
    set watts [expr {[dict get $sram_mw $master] * 1e-3}]
  } elseif {$master eq "xbar_slice"} {
    set handle [open $::env(POWER_SLICE_MW)]
    set slice_mw [string trim [read $handle]]
    close $handle
    if {![string is double -strict $slice_mw] || $slice_mw <= 0} {
      fail "no slice power in $::env(POWER_SLICE_MW)"
    }
    set watts [expr {$slice_mw * 1e-3}]
  } else {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set macro_w [expr {$macro_w + $watts}]
  dict incr counts $master
}
set total_mw [expr {($cells_w + $macro_w) * 1e3}]
puts [format "power %s: cells %.1f mW, macros %.1f mW (%s), total %.1f mW at %.2f transitions a cycle" $level \
  [expr {$cells_w * 1e3}] [expr {$macro_w * 1e3}] [join [lmap {m n} $counts {list $n $m}] {, }] $total_mw $activity]
set handle [open $::env(POWER_OUT)/${level}_mw.txt w]
puts $handle [format %.3f $total_mw]
close $handle
puts [format "figure power_%s_mw %.1f" $level $total_mw]
if {$level eq "xbar_slice"} {
  puts "POWER_IR PASS: $level power written"
  exit 0
}

# The top's M8 and M9 carry no resistance in the kit's layer table; they take the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# bumps of alternate rails on a 50 um grid over the die, each 10 um, on the M9 straps
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($units)}]
set height [expr {[$die dy] / double($units)}]
set limit [expr {$::env(POWER_DROP_PCT) / 100.0 * $supply}]
set failed {}
foreach {net parity} {VDD 0 VSS 1} {
  set vsrc $::env(POWER_OUT)/$net.vsrc
  set handle [open $vsrc w]
  set bumps 0
  for {set i 0} {25.0 + 50.0 * $i < $width} {incr i} {
    for {set j 0} {25.0 + 50.0 * $j < $height} {incr j} {
      if {($i + $j) % 2 == $parity} {
        puts $handle [format "%.1f, %.1f, 10, %.3f" [expr {25.0 + 50.0 * $i}] [expr {25.0 + 50.0 * $j}] \
          [expr {$net eq "VDD" ? $supply : 0.0}]]
        incr bumps
      }
    }
  }
  close $handle
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  set voltages $::env(POWER_OUT)/$net.voltage.csv
  file delete -force $voltages
  analyze_power_grid -net $net -vsrc $vsrc -voltage_file $voltages -error_file $::env(POWER_OUT)/$net.errors
  if {![file isfile $voltages]} {
    fail "$net: the grid analysis wrote no voltages"
  }
  set handle [open $voltages]
  set worst 0.0
  set pins 0
  foreach line [lrange [split [read $handle] \n] 1 end] {
    set fields [split $line ,]
    if {[llength $fields] < 3} {
      continue
    }
    set volts [string trim [lindex $fields end]]
    if {![string is double -strict $volts]} {
      close $handle
      fail "$net: unread line in $voltages: $line"
    }
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    set worst [expr {max($worst, $drop)}]
    incr pins
  }
  close $handle
  if {$pins == 0} {
    fail "$net: no pin voltages in $voltages"
  }
  puts [format "drop %s: %.2f mV worst over %d pins, %.2f%% of %.2f V, %d bumps (limit %.2f%%)" $net \
    [expr {$worst * 1e3}] $pins [expr {$worst / $supply * 100}] $supply $bumps $::env(POWER_DROP_PCT)]
  puts [format "figure ir_%s_pct %.3f" $net [expr {$worst / $supply * 100}]]
  if {$worst > $limit} {
    lappend failed "$net [format %.2f%% [expr {$worst / $supply * 100}]]"
  }
}
if {[llength $failed]} {
  fail "drop over [format %.2f $::env(POWER_DROP_PCT)]% on [join $failed {, }]"
}
puts "POWER_IR PASS: $level"

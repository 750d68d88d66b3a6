set level $::env(BUDGET_LEVEL)
set mode $::env(BUDGET_MODE)
set corner $::env(BUDGET_CORNER)
set out $::env(BUDGET_OUT)
set kit $::env(ASAP7_DIR)
set root [file normalize [file dirname [info script]]/..]
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

proc fail {message} {
  puts "PORT BUDGETS FAIL: $message"
  exit 1
}

# inputs
set names(xbar_slice) {BUDGET_SLICE_NETLIST BUDGET_SLICE_SPEF}
set names(xbar_tile) {BUDGET_TILE_DB BUDGET_SLICE_LIB BUDGET_LATENCY}
if {![info exists names($level)] || ![dict exists {slow SS fast FF} $corner]} {
  fail "no level $level or corner $corner"
}
set sdc $root/constraints/${level}_$mode.sdc
set paths [list $sdc]
foreach name $names($level) {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
  lappend paths $::env($name)
}
if {[info exists ::env(BUDGET_TILE_SPEF)] && $::env(BUDGET_TILE_SPEF) ne ""} {
  lappend paths $::env(BUDGET_TILE_SPEF)
}
foreach path $paths {
  if {![file isfile $path]} {
    fail "missing $path"
  }
}

# the kit's cells and SRAMs at one corner
if {$level eq "xbar_tile"} {
  read_db $::env(BUDGET_TILE_DB)
}
set tag [dict get {slow SS fast FF} $corner]
foreach flavour {LVT RVT SLVT} {
  foreach family [list AO_${flavour}_${tag}_nldm_211120.lib.gz INVBUF_${flavour}_${tag}_nldm_220122.lib.gz \
                    OA_${flavour}_${tag}_nldm_211120.lib.gz SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz \
                    SEQ_${flavour}_${tag}_nldm_220123.lib] {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_$family
  }
}
foreach macro {fakeram7_64x256 fakeregfile_32x46 fakeregfile_64x64} {
  read_liberty $kit/lib/NLDM/$macro.lib
}

# The slice alone gives the mean clock arrival at its registers from its clock pin, as its own
# port delays count it.
if {$level eq "xbar_slice"} {
  read_verilog $::env(BUDGET_SLICE_NETLIST)
  link_design xbar_slice
  read_spef $::env(BUDGET_SLICE_SPEF)
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set internal [mean_clock_arrival core_clk]
  if {$internal <= 0} {
    fail "no clock tree in the slice"
  }
  set handle [open $out w]
  puts $handle "internal $internal"
  close $handle
  puts "port budgets: mean clock arrival in the slice [format %.1f $internal] ps at $corner"
  exit 0
}

# The top as placed, with the slice as its timing view. The top's wires are extracted once it is
# finished, and estimated from the placement until then. The estimate needs the clocks, and the
# port delays count from the mean clock arrival on the wires, so the constraints are read twice.
read_liberty $::env(BUDGET_SLICE_LIB)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(BUDGET_TILE_SPEF)] && $::env(BUDGET_TILE_SPEF) ne ""} {
  read_spef $::env(BUDGET_TILE_SPEF)
  set wires extracted
} else {
  source $kit/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set wires estimated
}
read_sdc $sdc
set_propagated_clock [all_clocks]

set handle [open $::env(BUDGET_LATENCY)]
set words [split [string trim [read $handle]]]
close $handle
if {[lindex $words 0] ne "internal" || ![string is double -strict [lindex $words 1]]} {
  fail "unparsed $::env(BUDGET_LATENCY)"
}
set internal [lindex $words 1]

# arrival at every slice input and required time at every slice output, in the slice's four places
set top [mean_clock_arrival core_clk]
if {$top <= 0} {
  fail "no clock tree in the top"
}
set handle [open $out w]
puts $handle "wires $wires"
puts $handle "internal $internal"
puts $handle "top $top"
foreach instance $slices {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || [get_property $cell ref_name] ne "xbar_slice"} {
    fail "$instance is not an xbar_slice in $::env(BUDGET_TILE_DB)"
  }
  set clock_pin [get_pins $instance/core_clk]
  set early [get_property $clock_pin arrival_min_rise]
  set late [get_property $clock_pin arrival_max_rise]
  if {abs($early) > 1e6 || abs($late) > 1e6} {
    fail "no clock arrival at $instance/core_clk"
  }
  puts $handle "clock $instance [expr {($early + $late) / 2.0}]"
  foreach pin [get_pins $instance/*] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set values {}
    foreach property {arrival_max arrival_min required_max required_min} {
      lappend values [format %.2f [get_property $pin $property]]
    }
    puts $handle "pin $instance [get_property $pin name] [get_property $pin direction] [join $values " "]"
  }
}
close $handle
puts "port budgets: $mode $corner written with $wires wires"

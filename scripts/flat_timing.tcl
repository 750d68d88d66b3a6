set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set kit $::env(ASAP7_DIR)
set root [file normalize [file dirname [info script]]/..]
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set sdc $root/constraints/xbar_tile_$mode.sdc

# inputs
set missing 0
foreach name {FLAT_TILE_NETLIST FLAT_TILE_SPEF FLAT_SLICE_NETLIST FLAT_SLICE_SPEF FLAT_FIGURES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat timing: $name is not set"
    incr missing
  }
}
if {$missing == 0} {
  foreach path [list $::env(FLAT_TILE_NETLIST) $::env(FLAT_TILE_SPEF) $::env(FLAT_SLICE_NETLIST) \
                  $::env(FLAT_SLICE_SPEF) $sdc] {
    if {![file isfile $path]} {
      puts "flat timing: missing $path"
      incr missing
    }
  }
}
if {![dict exists {slow SS fast FF} $corner]} {
  puts "flat timing: no corner $corner"
  incr missing
}
if {$missing > 0} {
  puts "FLAT TIMING FAIL: $mode $corner, $missing inputs missing"
  exit 1
}

# libraries of one corner, since a session with several mixes their clock latencies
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

# both levels, the slice read once and linked four times
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TILE_NETLIST)
link_design xbar_tile
foreach instance $slices {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || [get_property $cell ref_name] ne "xbar_slice"} {
    puts "FLAT TIMING FAIL: $mode $corner, $instance is not an xbar_slice in the tile's netlist"
    exit 1
  }
}

# Each slice instance takes the slice's own extraction under its path, and the top's wires join
# them at the slice pins. The port delays count from the mean clock arrival on these wires, so the
# constraints are read after them.
read_spef $::env(FLAT_TILE_SPEF)
foreach instance $slices {
  read_spef -path $instance $::env(FLAT_SLICE_SPEF)
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# every net with a load and a driver other than a tie cell has wires
set unannotated {}
foreach line [split [with_output_to_variable text {report_parasitic_annotation -report_unannotated}] \n] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Found* $pin]} {
    continue
  }
  set object [get_pins -quiet $pin]
  if {$object eq "" || [string match TIE* [get_property [get_property $object instance] ref_name]]} {
    continue
  }
  set net [get_nets -quiet -of_objects $object]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend unannotated $pin
  }
}
puts "flat $mode $corner nets without wires: [llength $unannotated]"
foreach pin [lrange $unannotated 0 19] {
  puts "  driver $pin"
}

# worst paths of the whole tile
set figures [open $::env(FLAT_FIGURES) w]
set wires extracted
if {[info exists ::env(FLAT_TILE_WIRES)] && $::env(FLAT_TILE_WIRES) ne ""} {
  set wires $::env(FLAT_TILE_WIRES)
}
puts $figures "tile_wires $wires"
set failed 0
foreach {check kind} {max setup min hold} {
  set slack [worst_slack -$check]
  puts $figures "${kind}_worst_ps [format %.1f $slack]"
  set ends [find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack]
  set where ""
  if {[llength $ends] > 0} {
    set end [lindex $ends 0]
    set where ", [get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
  }
  puts "flat $mode $corner $kind worst [format %.1f $slack] ps$where"
  if {$slack < 0} {
    incr failed
  }
  report_checks -path_delay $check -group_path_count 10 -format end
  report_checks -path_delay $check -fields {slew cap} -digits 1
}

# worst paths into and out of each slice
foreach instance $slices {
  foreach {side direction} {into input out_of output} {
    set edge [get_pins -quiet $instance/* -filter "direction == $direction"]
    if {[llength $edge] == 0} {
      puts "FLAT TIMING FAIL: $mode $corner, no $direction pins on $instance"
      exit 1
    }
    foreach {check kind} {max setup min hold} {
      set ends [find_timing_paths -through $edge -path_delay $check -group_path_count 1 -sort_by_slack]
      if {[llength $ends] == 0} {
        puts "flat $mode $corner $kind $side $instance: no constrained path"
        continue
      }
      set end [lindex $ends 0]
      set slack [get_property $end slack]
      puts $figures "${kind}_${side}_${instance}_ps [format %.1f $slack]"
      puts "flat $mode $corner $kind $side $instance [format %.1f $slack] ps,\
        [get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
      puts "$kind $side $instance:"
      report_checks -through $edge -path_delay $check -fields {slew cap} -digits 1
    }
  }
}

# Mean clock arrival at each slice's registers and the top's own, midway between early and late.
# The partition budgets allow S between any two of them.
set arrivals {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set instance [get_property $pin instance]
  if {[get_property $instance is_macro]} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {abs($early) > 1e6 || abs($late) > 1e6} {
    continue
  }
  set name [get_full_name $pin]
  set group top
  if {[regexp {^(u_slice\d)/} $name -> owner]} {
    set group $owner
  }
  dict lappend arrivals $group [expr {($early + $late) / 2.0}]
}
foreach group [concat $slices top] {
  if {![dict exists $arrivals $group]} {
    puts "FLAT TIMING FAIL: $mode $corner, no clocked register of core_clk in $group"
    exit 1
  }
  set values [dict get $arrivals $group]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $figures "clock_mean_${group}_ps [format %.1f $mean]"
  puts "flat $mode $corner clock mean $group [format %.1f $mean] ps over [llength $values] registers"
}
close $figures

if {[llength $unannotated] > 0} {
  puts "FLAT TIMING FAIL: $mode $corner, [llength $unannotated] nets without wires"
  exit 1
}
if {$failed > 0} {
  puts "FLAT TIMING FAIL: $mode $corner, $failed negative worst slacks"
  exit 1
}
puts "FLAT TIMING PASS: $mode $corner"

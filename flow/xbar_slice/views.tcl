set flow_root [file normalize [file dirname [info script]]/../..]
source $flow_root/flow/lib/kit.tcl

set corner $::env(VIEWS_CORNER)
read_kit_corner {fakeram7_64x256 fakeregfile_32x46} $corner
read_db $::env(FLOW_IN)

# the constraints come without their input drivers, which the timing model would count into every arc
read_sdc $::env(FLOW_SDC)
if {[llength [all_clocks]] > 0 && $::env(VIEWS_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}
set_kit_parasitics
if {$::env(VIEWS_PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} elseif {$::env(VIEWS_PARASITICS) ne "none"} {
  read_spef $::env(VIEWS_PARASITICS)
}

file mkdir $::env(FLOW_OUT)
write_timing_model -library_name xbar_slice_$corner $::env(FLOW_OUT)/xbar_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUT)/xbar_slice.lef
}

# Mean clock arrival at the slice's registers from its clock pin, midway between early and late, for
# the top to balance its own registers against. Clock gates and macros are not registers of the tree.
set arrivals {}
set lates {}
foreach pin [all_registers -clock_pins -rise_clock core_clk -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    error "views: no clock arrival at [get_full_name $pin]"
  }
  lappend arrivals [expr {($early + $late) / 2.0}]
  lappend lates $late
}
if {[llength $arrivals] == 0} {
  error "views: no registers on core_clk"
}
set clock_file [open $::env(FLOW_OUT)/xbar_slice_$corner.clock w]
puts $clock_file [format "# clock arrival (ps) at the %d registers of core_clk from the clock pin at %s: mean midway, mean late, least and most midway" \
  [llength $arrivals] $corner]
puts $clock_file [format "core_clk %.1f %.1f %.1f %.1f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
  [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
close $clock_file

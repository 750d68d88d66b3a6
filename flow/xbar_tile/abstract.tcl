# Outline, pins and timing of the slice from its floorplan, for the top until the slice has views
# of its own. One corner a session, since a model written with both loaded takes the slow delays.
set flow_root [file normalize [file dirname [info script]]/../..]
source $flow_root/flow/lib/kit.tcl
read_kit_views {fakeram7_64x256 fakeregfile_32x46}
set corner $::env(ABSTRACT_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach flavour {LVT RVT SLVT} {
  foreach family [list AO_${flavour}_${tag}_nldm_211120.lib.gz INVBUF_${flavour}_${tag}_nldm_220122.lib.gz \
                    OA_${flavour}_${tag}_nldm_211120.lib.gz SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz \
                    SEQ_${flavour}_${tag}_nldm_220123.lib] {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_$family
  }
}
foreach macro {fakeram7_64x256 fakeregfile_32x46} {
  read_liberty $kit/lib/NLDM/$macro.lib
}

read_db $::env(ABSTRACT_DB)
read_sdc $::env(ABSTRACT_SDC)
write_timing_model -library_name xbar_slice_$corner $::env(ABSTRACT_DIR)/xbar_slice_$corner.lib
if {$corner eq "slow"} {
  # the floorplan has no clock tree: its registers are clocked at the pin
  set clock_file [open $::env(ABSTRACT_DIR)/xbar_slice_$corner.clock w]
  puts $clock_file "# clock arrival (ps) at the registers of core_clk from the clock pin, before the slice's tree"
  puts $clock_file "core_clk 0.0 0.0 0.0 0.0"
  close $clock_file
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/xbar_slice.lef
}

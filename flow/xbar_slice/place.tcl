source [file dirname [info script]]/setup.tcl

read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
set_kit_parasitics
set_routing_layers -signal M2-M6 -clock M4-M6

# The west strip holds only the port registers and the last two credit stages. Left open, it drew
# the logic of channel 0, whose wires then crossed the SRAMs of column 0 on M6.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strip_width [expr {round(452 * 0.054 * $units)}]
set strip [odb::dbRegion_create $block west_strip]
$strip setRegionType EXCLUSIVE
odb::dbBox_create $strip [$core xMin] [$core yMin] [expr {[$core xMin] + $strip_width}] [$core yMax]
set strip_group [odb::dbGroup_create $strip west_strip]
set strip_pattern {^(g_row\\?\[\d+\\?\]\.u_row\.port_|credit_stage[23]\\?\[)}
foreach inst [$block getInsts] {
  if {[regexp $strip_pattern [$inst getName]]} {
    $strip_group addInst $inst
  }
}
puts "place: [llength [$strip_group getInsts]] registers in the west strip"

# a first placement by wire length places the flops for the chains
global_placement -skip_io -density 0.45
stitch_scan_chains 16 scan_in scan_out $sync_pattern

# The column chain leaves straight into the next slice's col_in. Driven from its register behind
# the channel's length of wire, col_out[593] had a 35 fF pin and 310 ps at the pin in the views,
# and the top's sign-off timing read 765 ps at u_slice3/col_in[593]. Each col_out gets a buffer of
# its own, held from the repairs and moved to its pin after placement.
foreach port [get_ports col_out*] {
  insert_buffer -net [get_full_name [get_nets -of_objects $port]] -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name col_out_buffer -net_name col_out_net
}
set out_buffers {}
foreach inst [$block getInsts] {
  if {[string match col_out_buffer* [$inst getName]]} {
    lappend out_buffers [$inst getName]
  }
}
set_dont_touch [get_cells $out_buffers]
puts "place: [llength $out_buffers] col_out buffers"

global_placement -timing_driven -routability_driven -density 0.45

# The placer leaves a col_out buffer anywhere on its register's way to the pin: each is moved to its
# pin, and the wire from the register is repaired as any other.
set core [$block getCoreArea]
foreach name $out_buffers {
  set inst [$block findInst $name]
  set port_net [[$inst findITerm Y] getNet]
  set box [[lindex [$port_net getBTerms] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
}
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement

source_hook place
report_stage place
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def

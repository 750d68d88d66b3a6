source [file dirname [info script]]/setup.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $top
read_sdc $::env(FLOW_SDC)

# Core in sites and rows: a west strip, then four groups of SRAM, channel, SRAM. The die adds a
# margin so that the edge rails keep their vias to the straps.
set site 0.054
set row 0.27
set margin 0.432
set margin_y 0.54
set west_sites 452
set ram_sites 616
set channel_sites 1042

# Back to back, the obstructions of two SRAMs stand 14 nm apart, under the spacing of M1 to M4, so
# each group ends in a gap of two sites.
set ram_gap_sites 2
set group_sites [expr {2 * $ram_sites + $channel_sites + $ram_gap_sites}]
set width [expr {($west_sites + 4 * $group_sites) * $site + 2 * $margin}]
set height [expr {788 * $row + 2 * $margin_y}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin_y [expr {$width - $margin}] [expr {$height - $margin_y}]]
source $kit/openRoad/make_tracks.tcl

# Bands 1 and 2 hold row A, 3 and 4 row B, with a trunk gap inside each pair. Macro rows are 6
# modulo 8, where the M4 pins of the memories fall on tracks.
set band_rows {614 398 222 6}
set ram_height 46.8
foreach inst [instances_of $data_ram] {
  set column [name_index $inst $column_pattern]
  set input_row [name_index $inst $row_pattern]
  set band [expr {2 * $input_row + ($column % 4) / 2}]
  set group_x [expr {$west_sites + ($column / 4) * $group_sites}]
  if {$column % 2 == 0} {
    set x $group_x
    set orientation MY
  } else {
    set x [expr {$group_x + $ram_sites + $channel_sites}]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list [expr {$margin + $x * $site}] [expr {$margin_y + [lindex $band_rows $band] * $row}]] \
    -orientation $orientation
}

# Descriptor banks back to back on the channel's centre line, even columns facing west and odd ones
# east, each centred between its two data SRAMs (on band 2 for columns 4k and 4k+1, band 3 for the rest).
set bank_sites 113
set bank_rows {454 278}
foreach inst [instances_of $bank_ram] {
  set column [name_index $inst $column_pattern]
  set centre [expr {$west_sites + ($column / 4) * $group_sites + $ram_sites + $channel_sites / 2}]
  if {$column % 2 == 0} {
    set x [expr {$centre - $bank_sites}]
    set orientation R0
  } else {
    set x $centre
    set orientation MY
  }
  set y [lindex $bank_rows [expr {($column % 4) / 2}]]
  place_macro -macro_name [$inst getName] -location [list [expr {$margin + $x * $site}] [expr {$margin_y + $y * $row}]] \
    -orientation $orientation
}

# rows cut 1.08 um clear of macro pins and sides; short rows beside macros are avoided by the widths above
tapcell -distance 20 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 0.54

# power grid: rails on M1 and M2, M5 straps over cells and memories, M6 straps ending in pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -extend_to_boundary
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name memories -macro -cells [list $data_ram] -halo {1.08 0.54 1.08 0.54}
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# A descriptor bank draws about 6 mW at the workload on 6 x 17 um, and the core straps crossed it
# once: its drop was 2.8% of the supply against the slice's 1.0%. Each bank has a grid of its own,
# with wide M5 straps every 1.08 um under the M6 straps, which ends the core's M5 straps at its
# edges. The grid has no halo above and below, so that those straps still reach the rails that
# run along the bank's ends.
foreach inst [instances_of $bank_ram] {
  set grid bank_[name_index $inst $column_pattern]
  set pattern ^[regsub -all {[\[\]\.\\]} [$inst getName] {\\&}]$
  define_pdn_grid -name $grid -macro -instances [list $pattern] -halo {1.08 0 1.08 0}
  add_pdn_stripe -grid $grid -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.3
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}
pdngen

# pins of each column in the half of its channel that faces its SRAMs, col_in north and col_out
# south on the same tracks; the grants, holds and events of the column beside col_out
set chain_bits 136
set length_bits 7
for {set column 0} {$column < 16} {incr column} {
  set left [expr {$margin + ($west_sites + ($column / 4) * $group_sites + $ram_sites) * $site}]
  set centre [expr {$left + $channel_sites * $site / 2}]
  set right [expr {$left + $channel_sites * $site}]
  if {$column % 2 == 0} {
    set low [expr {$left + 1.0}]
    set high [expr {$centre - 1.5}]
  } else {
    set low [expr {$centre + 1.5}]
    set high [expr {$right - 1.0}]
  }
  set half [expr {($column % 4) / 2}]
  set middle [expr {($low + $high) / 2}]
  if {$half == 0} {
    set high $middle
  } else {
    set low $middle
  }
  set tracks [spread_pins [bus_bits col_in [expr {$column * $chain_bits}] $chain_bits] M5 top $low $high]
  place_pins_on_tracks [bus_bits col_out [expr {$column * $chain_bits}] $chain_bits] M5 bottom $tracks
  set control [list gnt_hold\[$column\] gnt_valid\[$column\] gnt_row\[$column\] gnt_long\[$column\] \
    cpl_valid\[$column\] cpl_row\[$column\] end_valid\[$column\]]
  lappend control {*}[bus_bits cpl_len [expr {$column * $length_bits}] $length_bits]
  lappend control {*}[bus_bits end_len [expr {$column * $length_bits}] $length_bits]
  spread_pins $control M5 bottom $low $high
}

# four scan chains a channel, in on the north edge and out on the south edge at the same x
for {set channel 0} {$channel < 4} {incr channel} {
  set centre [expr {$margin + ($west_sites + $channel * $group_sites + $ram_sites + $channel_sites / 2) * $site}]
  set tracks [spread_pins [bus_bits scan_in [expr {4 * $channel}] 4] M5 top [expr {$centre - 1.2}] [expr {$centre + 1.2}]]
  place_pins_on_tracks [bus_bits scan_out [expr {4 * $channel}] 4] M5 bottom $tracks
}

# foreign bus over the SRAM columns on M5, 136 bits to each of the eight
set fbus_bits 136
for {set ram_column 0} {$ram_column < 8} {incr ram_column} {
  set group_x [expr {$west_sites + ($ram_column / 2) * $group_sites}]
  set x [expr {$margin + ($ram_column % 2 ? $group_x + $ram_sites + $channel_sites : $group_x) * $site}]
  set first [expr {$ram_column * $fbus_bits}]
  set tracks [spread_pins [bus_bits fbus_in $first $fbus_bits] M5 top [expr {$x + 0.5}] [expr {$x + 32.7}]]
  place_pins_on_tracks [bus_bits fbus_out $first $fbus_bits] M5 bottom $tracks
}

# clock at the middle of the south edge, the register bus, reset and test controls beside it
set middle [expr {$width / 2}]
spread_pins core_clk M5 bottom [expr {$middle - 0.2}] [expr {$middle + 0.2}]
set controls [list rst_n scan_en test_mode rb_req rb_we rb_ack]
lappend controls {*}[bus_bits rb_addr 0 4] {*}[bus_bits rb_wdata 0 32] {*}[bus_bits rb_rdata 0 32]
spread_pins $controls M5 bottom [expr {$middle - 12}] [expr {$middle + 12}]

# ingress and credits of each row on the west edge, centred on the row's trunk gap
set row_bits 128
set control_bits 11
set credit_bits 16
foreach input_row {0 1} {
  set upper_band [lindex $band_rows [expr {2 * $input_row}]]
  set lower_band [lindex $band_rows [expr {2 * $input_row + 1}]]
  set gap_centre [expr {$margin_y + ($upper_band * $row + $lower_band * $row + $ram_height) / 2}]
  set ports [bus_bits ing_data [expr {$input_row * $row_bits}] $row_bits]
  lappend ports {*}[bus_bits ing_ctrl [expr {$input_row * $control_bits}] $control_bits]
  lappend ports {*}[bus_bits crd_ret [expr {$input_row * $credit_bits}] $credit_bits]
  spread_pins $ports M4 left [expr {$gap_centre - 25}] [expr {$gap_centre + 25}]
}

set unplaced 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
    puts "unplaced pin [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced pins unplaced"
}

swap_scan_flops scan_en


source_hook floorplan
report_stage floorplan
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def

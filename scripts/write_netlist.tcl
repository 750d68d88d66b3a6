read_db $::env(NETLIST_DB)
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(NETLIST_OUT)

# Wires estimated from the placement, for timing before the level is routed. The slow corner's
# cells are read only to give the estimate its units.
if {[info exists ::env(NETLIST_SPEF)] && $::env(NETLIST_SPEF) ne ""} {
  set kit $::env(ASAP7_DIR)
  foreach flavour {LVT RVT SLVT} {
    foreach family [list AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz \
                      OA_${flavour}_SS_nldm_211120.lib.gz SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
                      SEQ_${flavour}_SS_nldm_220123.lib] {
      read_liberty $kit/lib/NLDM/asap7sc7p5t_$family
    }
  }
  source $kit/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $::env(NETLIST_SPEF)
}

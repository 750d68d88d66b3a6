# The routing of a level's final DEF, read back, against the technology LEF's rules over the whole
# die, and every signal net with two or more pins carrying wire. It stands in for the sign-off
# command's routing check, whose markers follow its tiling (runs/2026-12-25-closure.rst).
#
# ROUTE_DEF     the DEF to check
# ROUTE_MACROS  macro LEFs of the kit, by name
# ROUTE_LEFS    further LEF files (a partition's abstract)
# ROUTE_OUT     the marker report
# ROUTE_GCELL   gcell edge in um where the DEF has no grid (2.16, eight rows)
# Ends with ROUTE CHECK PASS, or with ROUTE CHECK FAIL and exit status 1.

proc fail {message} {
  puts "ROUTE CHECK FAIL: $message"
  exit 1
}

if {[catch {
  set kit $::env(ASAP7_DIR)
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $::env(ROUTE_MACROS) {
    read_lef $kit/lef/$macro.lef
  }
  foreach lef [expr {[info exists ::env(ROUTE_LEFS)] ? $::env(ROUTE_LEFS) : {}}] {
    read_lef $lef
  }
  if {![file exists $::env(ROUTE_DEF)]} {
    fail "no DEF at $::env(ROUTE_DEF)"
  }
  read_def $::env(ROUTE_DEF)
  set block [ord::get_db_block]

  # signal nets with two or more pins and no wire
  set open {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN} } {
      continue
    }
    if {[$net getITermCount] + [$net getBTermCount] >= 2 && [$net getWire] eq "NULL"} {
      lappend open [$net getName]
    }
  }

  set gcell [expr {[info exists ::env(ROUTE_GCELL)] ? $::env(ROUTE_GCELL) : 2.16}]
  if {[$block getGCellGrid] eq "NULL"} {
    odb::dbGCellGrid_create $block
  }
  set grid [$block getGCellGrid]
  set die [$block getDieArea]
  set step [expr {round($gcell * [$block getDbUnitsPerMicron])}]
  $grid resetGrid
  $grid addGridPatternX [$die xMin] [expr {max(1, [$die dx] / $step)}] $step
  $grid addGridPatternY [$die yMin] [expr {max(1, [$die dy] / $step)}] $step
  file delete -force $::env(ROUTE_OUT)
  drt::check_drc -output_file $::env(ROUTE_OUT)
  if {![file exists $::env(ROUTE_OUT)]} {
    fail "the checker wrote no report"
  }
  set handle [open $::env(ROUTE_OUT)]
  set markers [llength [lsearch -all [split [read $handle] \n] {violation type:*}]]
  close $handle
} message]} {
  fail "could not run: $message"
}

puts "route check: [llength [$block getNets]] nets, $markers markers, [llength $open] signal nets without wire"
foreach name [lrange $open 0 19] {
  puts "  no wire: $name"
}
if {$markers > 0 || [llength $open] > 0} {
  fail "$markers markers in $::env(ROUTE_OUT), [llength $open] nets without wire"
}
puts "ROUTE CHECK PASS"

# Static drop of the top's grid from its bumps, for judging a grid before a sign-off run.
# The slices draw the power of their own sign-off run, spread over their supply pins;
# the top's cells draw what the timing engine's default activity gives them.
# Inputs (environment): PROBE_ODB, PROBE_LIBS, PROBE_SDC, PROBE_RC, PROBE_SOURCES (the sign-off
# configuration's sources lines), PROBE_SLICE_W (watts per slice), PROBE_OUT (folder); PROBE_PDN and
# FLOORPLAN_DATA to draw the grid again.

read_db $::env(PROBE_ODB)
foreach lib $::env(PROBE_LIBS) { read_liberty $lib }
read_sdc $::env(PROBE_SDC)
source $::env(PROBE_RC)

# With PROBE_PDN, the grid is drawn again from that script and FLOORPLAN_DATA, over the same cells.
if {[info exists ::env(PROBE_PDN)]} {
  foreach name {VDD VSS} {
    set net [[ord::get_db_block] findNet $name]
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    }
  }
  source $::env(PROBE_PDN)
  pdngen
}

set block [ord::get_db_block]
set slices 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "agg_slice"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $::env(PROBE_SLICE_W)
    incr slices
  }
}
puts "probe: $slices slices at $::env(PROBE_SLICE_W) W each"
if {$slices != 8} { error "expected 8 slices, found $slices" }

# With PROBE_POWERS, a table of instance, cell and watts (total last) from a power run sets the top's cells.
if {[info exists ::env(PROBE_POWERS)] && $::env(PROBE_POWERS) ne ""} {
  set table [open $::env(PROBE_POWERS)]
  gets $table
  set count 0
  set total 0.0
  while {[gets $table line] >= 0} {
    set fields [split $line "\t"]
    set name [lindex $fields 0]
    set watts [lindex $fields end]
    if {[string match "g_slice*u_slice" $name] || $watts == 0} { continue }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set total [expr {$total + $watts}]
    incr count
  }
  close $table
  puts "probe: $count cells at [format %.4f $total] W from $::env(PROBE_POWERS)"
}

# One source a bump, as the sign-off configuration lists them.
set text [read [open $::env(PROBE_SOURCES)]]
foreach net {VDD VSS} {
  if {![regexp "sources\\.$net = \\\[(\[^\n\]*)\\\]" $text -> list]} { error "no sources for $net" }
  set points [regexp -all -inline {\["M9", ([-0-9.]+), ([-0-9.]+)\]} $list]
  set file $::env(PROBE_OUT)/$net.vsrc
  set out [open $file w]
  set count 0
  foreach {- x y} $points {
    puts $out "$x,$y,1,[expr {$net eq "VDD" ? 0.63 : 0.0}]"
    incr count
  }
  close $out
  puts "probe: $net $count sources"
  if {$count == 0} { error "no source points for $net" }
  analyze_power_grid -net $net -vsrc $file -voltage_file $::env(PROBE_OUT)/$net.voltage.csv \
    -enable_em -em_outfile $::env(PROBE_OUT)/$net.current.csv
}

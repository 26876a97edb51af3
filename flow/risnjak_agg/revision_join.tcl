# Each REVISION bit back onto the one tie cell of its own. The flow gives every load of a tie a tie of its own
# near it, so a bit whose net fed two pins came out of it with two ties, and a metal change of that bit would
# have to move both. Every pin that the synthesized netlist has on a bit's net (REVISION_LOADS: tie, cell,
# pin) goes back onto the bit's tie, the copies left without a load go, and the nets are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

proc tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "revision join: [$inst getName] has no output"
}

remove_fillers
global_route -start_incremental

set joined 0
set removed 0
set nets [dict create]
set handle [open $::env(REVISION_LOADS)]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line tie_name inst_name pin
  set tie [$block findInst $tie_name]
  set inst [$block findInst $inst_name]
  if {$tie eq "NULL" || $inst eq "NULL"} {
    error "revision join: no $tie_name or $inst_name in the database"
  }
  set tie_net [[tie_output $tie] getNet]
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq $tie_net} {
    continue
  }
  set drivers [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? [$other getInst] : [continue]}}]
  if {[llength $drivers] != 1 || [[[lindex $drivers 0] getMaster] getName] ne [[$tie getMaster] getName]} {
    error "revision join: $inst_name/$pin is not on a copy of $tie_name"
  }
  set copy [lindex $drivers 0]
  $iterm disconnect
  $iterm connect $tie_net
  incr joined
  dict set nets [$tie_net getName] $tie_net
  if {[llength [$net getITerms]] == 1} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "revision join: $inst_name/$pin onto $tie_name, [$copy getName] removed"
    odb::dbInst_destroy $copy
    odb::dbNet_destroy $net
    incr removed
  } else {
    dict set nets [$net getName] $net
    puts "revision join: $inst_name/$pin onto $tie_name"
  }
}
close $handle
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "revision join: $joined pins joined, $removed tie copies removed, [dict size $nets] nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_revision_join_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "revision join: done"

# Scan swap at the top: every DFFHQN but the synchronizers' becomes the SDFH of the same drive

set db [ord::get_db]
set block [ord::get_db_block]

set enable_net [[$block findBTerm scan_en] getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $enable_net
}

# Synchronizer stages stay plain flip-flops, so a chain never passes through one.
set keep $::env(SCAN_KEEP_PATTERNS)

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  if {[llength [lmap pattern $keep { expr {[string match $pattern $name] ? 1 : [continue]} }]]} {
    incr kept
    continue
  }
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster SDFH$drive$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  $scan_inst setDoNotTouch $dont_touch
  incr swapped
}
puts "scan swap: $swapped flip-flops now SDFH, $kept synchronizer stages kept"

# Scan stitch by location after global placement
#
# The flip-flops are split by x into one chain for each part of the die
# (chain 0 west). A chain runs down the west half of its part and back up
# the east half, snaking across 10 um bands, so both of its ends lie near the
# scan pins on the north edge. SDFH has only QN, so each stage inverts.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set band [expr {int(10.0 * $dbu)}]

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
if {![llength $flops]} {
    utl::error FLW 930 "no scan flip-flops to stitch"
}
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {int(ceil(double([llength $flops]) / $chains))}]

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 931 "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Removes a net that nothing reads, with the cells that drive only it, back
# to the tie cell of the constant
proc remove_unread {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]} }]
        odb::dbInst_destroy $inst
        foreach input $inputs {
            if {$input ne "NULL"} {
                remove_unread $input
            }
        }
    }
}

for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

    # Down the west half, then up the east half
    set half [expr {[llength $members] / 2}]
    set ordered {}
    foreach item [lrange $members 0 [expr {$half - 1}]] {
        lassign $item inst x y
        set row [expr {-($y / $band)}]
        lappend ordered [list $inst $row [expr {$row % 2 ? -$x : $x}]]
    }
    set ordered [lsort -integer -index 1 [lsort -integer -index 2 $ordered]]
    set upward {}
    foreach item [lrange $members $half end] {
        lassign $item inst x y
        set row [expr {$y / $band}]
        lappend upward [list $inst $row [expr {$row % 2 ? -$x : $x}]]
    }
    lappend ordered {*}[lsort -integer -index 1 [lsort -integer -index 2 $upward]]

    # scan_in feeds the first SI, each QN the next SI
    set previous [port_net "scan_in\[$chain\]"]
    foreach item $ordered {
        set inst [lindex $item 0]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
            [$inst findITerm QN] connect $previous
        }
    }

    # The last QN drives scan_out in place of the RTL's constant
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$out_port getNet]
    if {$out_net ne "NULL"} {
        $out_port disconnect
        remove_unread $out_net
    }
    $out_port connect $previous
    puts "scan stitch: chain $chain has [llength $ordered] flip-flops"
}

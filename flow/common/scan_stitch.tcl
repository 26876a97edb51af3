# Scan stitch by location after global placement, and again after the tree
#
# The flip-flops are split by x into one chain for each part of the die
# (chain 0 west). A chain runs down the west half of its part and back up
# the east half, snaking across 10 um bands, so both of its ends lie near the
# scan pins on the north edge. SDFH has only QN, so each stage inverts.
#
# Once the tree is built, each flip-flop is ordered by the centre of the
# flip-flops on its own leaf clock net and only then by its own place. A
# chain then stays on one leaf for many stages in a row, where launch and
# capture share the whole tree and the shift paths need no hold buffers.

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

# Leaf centres, once the tree is built
if {[info exists scan_order_by_leaf] && $scan_order_by_leaf} {
    set leaf_sum [dict create]
    foreach item $flops {
        lassign $item inst x y
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {[dict exists $leaf_sum $leaf]} {
            lassign [dict get $leaf_sum $leaf] count sum_x sum_y
            dict set leaf_sum $leaf [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
        } else {
            dict set leaf_sum $leaf [list 1 $x $y]
        }
    }
    set ordered_flops {}
    foreach item $flops {
        lassign $item inst x y
        lassign [dict get $leaf_sum [[[$inst findITerm CLK] getNet] getName]] count sum_x sum_y
        lappend ordered_flops [list $inst [expr {$sum_x / $count}] [expr {$sum_y / $count}] $x $y]
    }
    set flops [lsort -integer -index 1 [lsort -integer -index 3 $ordered_flops]]
    puts "scan stitch: ordered by [dict size $leaf_sum] leaf clock nets"
} else {
    set flops [lsort -integer -index 1 $flops]
}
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

# Orders flip-flops down (-1) or up (1) through the bands, alternating in x.
# Items are {inst x y} or {inst leaf_x leaf_y x y}; the leaf place sorts first.
proc snake {items direction} {
    set band [expr {int(10.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set keyed {}
    foreach item $items {
        lassign $item inst x y own_x own_y
        if {$own_x eq ""} {
            set own_x $x
            set own_y $y
        }
        set row [expr {$direction * ($y / $band)}]
        set own_row [expr {$direction * ($own_y / $band)}]
        lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}] $own_row [expr {$own_row % 2 ? -$own_x : $own_x}]]
    }
    set keyed [lsort -integer -index 4 $keyed]
    set keyed [lsort -integer -index 3 $keyed]
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    lmap item $keyed { lindex $item 0 }
}

# The input pin of the buffer that alone drives a port's net, or NULL
proc port_buffer_input {net} {
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
        return NULL
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^(BUF|HB)[0-9x]} [[$inst getMaster] getName]]} {
        return NULL
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# A buffer of its own between a net and an output port, placed in the top
# row under the port. The port buffers of the flow skip scan_out, which the
# RTL ties low.
proc add_port_buffer {bterm net} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set name "[regsub -all {\W} [$bterm getName] _]buffer"
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $net
    set port_net [odb::dbNet_create $block "${name}_out"]
    [$buffer findITerm Y] connect $port_net
    $bterm connect $port_net

    set core [$block getCoreArea]
    set x [expr {min(max([[$bterm getBBox] xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    $buffer setLocation $x [expr {[$core yMax] - [$master getHeight]}]
    $buffer setPlacementStatus PLACED
}

# Removes a net that nothing reads, with the buffers, inverters and tie cells
# that drive only it. A flip-flop keeps its output net.
proc remove_unread {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        if {[[[$iterm getInst] getMaster] isSequential]} {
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

set replaced {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

    # Down the west half, then up the east half
    set half [expr {[llength $members] / 2}]
    set ordered [snake [lrange $members 0 [expr {$half - 1}]] -1]
    lappend ordered {*}[snake [lrange $members $half end] 1]

    # scan_in feeds the first SI, each QN the next SI
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $ordered {
        set si [$inst findITerm SI]
        set old_net [$si getNet]
        $si disconnect
        $si connect $previous
        if {$old_net ne "NULL" && $old_net ne $previous} {
            lappend replaced [$old_net getName]
        }
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
            [$inst findITerm QN] connect $previous
        }
    }

    # The last QN drives scan_out in place of the RTL's constant, through the
    # port's own buffer where the flow has put one
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$out_port getNet]
    set port_buffer [port_buffer_input $out_net]
    if {$port_buffer ne "NULL"} {
        set old_net [$port_buffer getNet]
        if {$old_net ne $previous} {
            $port_buffer disconnect
            $port_buffer connect $previous
            if {$old_net ne "NULL"} {
                lappend replaced [$old_net getName]
            }
        }
    } else {
        if {$out_net ne "NULL"} {
            $out_port disconnect
            lappend replaced [$out_net getName]
        }
        add_port_buffer $out_port $previous
    }
    puts "scan stitch: chain $chain has [llength $ordered] flip-flops"
}

# What drove the old scan inputs and outputs, once nothing reads it
foreach name [lsort -unique $replaced] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        remove_unread $net
    }
}
global_connect

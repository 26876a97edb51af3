# North-edge signal pins in the order of pin_order.txt

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pin_depth 0.3

# Slots of each layer, west to east
set steps [dict create]
set slots [dict create]
set order [open $::env(SLICE_PIN_ORDER)]
foreach line [split [read $order] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words] || [string index [lindex $words 0] 0] eq "#"} {
        continue
    }
    lassign $words layer port first last
    if {$layer eq "step"} {
        dict set steps $port $first
    } elseif {$port eq "gap"} {
        for {set i 0} {$i < $first} {incr i} {
            dict lappend slots $layer ""
        }
    } elseif {$first eq ""} {
        dict lappend slots $layer $port
    } else {
        set direction [expr {$last >= $first ? 1 : -1}]
        for {set bit $first} {$bit != $last + $direction} {incr bit $direction} {
            dict lappend slots $layer "$port\[$bit\]"
        }
    }
}
close $order

# Every signal port exactly once
set listed [concat {*}[dict values $slots]]
set listed [lsearch -all -inline -not -exact $listed ""]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {[llength [lsearch -all -exact $listed $name]] != 1} {
        utl::error FLW 901 "pin_order.txt lists port $name [llength [lsearch -all -exact $listed $name]] times"
    }
}
if {[llength $listed] != [llength [lsort -unique $listed]]} {
    utl::error FLW 902 "pin_order.txt names a pin twice"
}

# One row a layer, centred on the north edge, on that layer's tracks
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
dict for {layer names} $slots {
    set routing_layer [$tech findLayer $layer]
    set tracks [[$block findTrackGrid $routing_layer] getGridX]
    set step [dict get $steps $layer]
    set middle 0
    foreach x $tracks {
        if {abs($x - $centre) < abs([lindex $tracks $middle] - $centre)} {
            set middle [lsearch -exact $tracks $x]
        }
    }
    set first [expr {$middle - ([llength $names] - 1) * $step / 2}]
    set last [expr {$first + ([llength $names] - 1) * $step}]
    if {$first < 2 || $last > [llength $tracks] - 3} {
        utl::error FLW 903 "$layer pins do not fit on the north edge"
    }
    set width [expr {double([$routing_layer getWidth]) / $dbu}]
    set y [expr {double([$die yMax]) / $dbu - $pin_depth / 2}]
    set index $first
    foreach name $names {
        if {$name ne ""} {
            set x [expr {double([lindex $tracks $index]) / $dbu}]
            place_pin -pin_name $name -layer $layer -location [list $x $y] \
                -pin_size [list $width $pin_depth]
        }
        incr index $step
    }
    puts [format "slice pins: %d slots on %s from x %.3f to %.3f um" [llength $names] $layer \
        [expr {double([lindex $tracks $first]) / $dbu}] [expr {double([lindex $tracks $last]) / $dbu}]]
}

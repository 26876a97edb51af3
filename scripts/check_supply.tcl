# Supply connections of a routed database, in the router

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set failures {}

# Supply nets with their pins and wiring
set supply_nets {}
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
        continue
    }
    set name [$net getName]
    lappend supply_nets $name
    set shapes 0
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            incr shapes [llength [$bpin getBoxes]]
        }
    }
    set wires [llength [$net getSWires]]
    puts "supply net $name ($type): special [$net isSpecial], [llength [$net getBTerms]] pins with $shapes shapes, $wires special wires"
    if {![$net isSpecial]} {
        lappend failures "supply net $name is not special"
    }
    if {$shapes == 0} {
        lappend failures "supply net $name has no placed pin"
    }
    if {$wires == 0} {
        lappend failures "supply net $name has no wiring"
    }
}
foreach {name type} {VDD POWER VSS GROUND} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend failures "no $type net $name"
    }
}

# Supply pins of every instance. A master without a POWER and a GROUND pin
# fails too, because its instances would otherwise pass unseen.
set supply_pins {}
set checked 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![dict exists $supply_pins $master_name]} {
        set pins {}
        foreach mterm [$master getMTerms] {
            set type [$mterm getSigType]
            if {$type eq "POWER" || $type eq "GROUND"} {
                lappend pins [$mterm getName] $type
            }
        }
        dict set supply_pins $master_name $pins
        foreach type {POWER GROUND} {
            if {[lsearch -exact [dict values $pins] $type] < 0} {
                lappend failures "master $master_name has no $type pin"
            }
        }
    }
    dict for {pin type} [dict get $supply_pins $master_name] {
        incr checked
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            lappend failures "[$inst getName]/$pin is on no net"
        } elseif {[$net getSigType] ne $type} {
            lappend failures "[$inst getName]/$pin ($type) is on [$net getName] ([$net getSigType])"
        }
    }
}
puts "supply pins: $checked on [llength [$block getInsts]] instances of [dict size $supply_pins] masters"

# The grid is in one piece and reaches every instance. check_power_grid
# stops with an error on a grid in pieces, so the error is caught and counted.
foreach name $supply_nets {
    if {[catch {check_power_grid -net $name} connected] || $connected != 1} {
        lappend failures "check_power_grid finds $name in pieces or cut off from instances: $connected"
    }
}

foreach failure [lrange $failures 0 19] {
    puts "FAIL $failure"
}
if {[llength $failures] > 20} {
    puts "FAIL [llength $failures] supply misses in all"
}
if {[llength $failures]} {
    puts "supply check FAILED"
    exit 1
}
puts "supply check passed"

# Macro placement: feature and embedding SRAMs on the south edge, weights on the sides
#
#   west                                              east
#   W0 (pins E)    MAC half 0 | MAC half 1    W1 (pins W)
#   F0 (pins E)  channel A  F1 E1  channel B  E0 (pins W)
#
# F0 and F1 face each other across channel A, where the layer-1 reads are
# muxed, E1 and E0 across channel B. F1 and E1 stand back to back.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set back_halo $::env(SLICE_BACK_HALO)

# Macros by master, split by role with the name patterns of floorplan.mk
# and numbered in name order
proc macros_of {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}
set features [macros_of fakeram_256x128 $::env(SLICE_FEATURE_MACROS)]
set embeds [macros_of fakeram_256x128 $::env(SLICE_EMBED_MACROS)]
set weights [macros_of fakeram7_64x256 $::env(SLICE_WEIGHT_MACROS)]
if {[llength $features] != 2 || [llength $embeds] != 2 || [llength $weights] != 2} {
    utl::error FLW 920 "expected two macros of each role, found [llength $features] feature,\
 [llength $embeds] embedding and [llength $weights] weight macros"
}
set rows [concat $features $embeds]
lassign $features feature0 feature1
lassign $embeds embed0 embed1
lassign $weights weight0 weight1

proc macro_size {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set master [$inst getMaster]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
lassign [macro_size $feature0] row_width row_height
lassign [macro_size $weight0] weight_width weight_height

# Channels A and B share what the four row macros leave
set channel [expr {($core_x1 - $core_x0 - 4 * $row_width - 2 * $back_halo) / 2}]
set weight_y [expr {$core_y0 + $row_height + 2 * $back_halo}]
if {$weight_y + $weight_height > $core_y1 - $back_halo} {
    utl::error FLW 921 "weight macros do not fit above the row macros"
}

# Pins are on the west edge of the master: R0 faces them west, MY east.
# place_macro moves a macro onto the grid that puts its pins on tracks.
proc put_macro {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] placed_x placed_y
    puts [format "slice macro: %-40s %-16s %s at %.3f %.3f" [$inst getName] \
        [[$inst getMaster] getName] $orient [expr {double($placed_x) / $dbu}] [expr {double($placed_y) / $dbu}]]
}
set feature1_x [expr {$core_x0 + $row_width + $channel}]
put_macro $feature0 $core_x0 $core_y0 MY
put_macro $feature1 $feature1_x $core_y0 R0
put_macro $embed1 [expr {$feature1_x + $row_width + 2 * $back_halo}] $core_y0 MY
put_macro $embed0 [expr {$core_x1 - $row_width}] $core_y0 R0
put_macro $weight0 $core_x0 $weight_y MY
put_macro $weight1 [expr {$core_x1 - $weight_width}] $weight_y R0

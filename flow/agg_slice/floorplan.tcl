# Slice outline from the synthesized area

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

set cell_area 0.0
set macro_area 0.0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
    } else {
        set cell_area [expr {$cell_area + [master_area $master]}]
        if {[string match DFFHQN* [$master getName]]} {
            incr plain_flops
        }
    }
}

# Every DFFHQN becomes an SDFH after the floorplan
set scan_delta [expr {[master_area [$db findMaster SDFHx1_ASAP7_75t_R]] \
    - [master_area [$db findMaster DFFHQNx1_ASAP7_75t_R]]}]
set scan_area [expr {$plain_flops * $scan_delta}]
set placed_area [expr {($cell_area + $scan_area) * $::env(SLICE_CELL_GROWTH)}]
set core_area [expr {($placed_area + $macro_area) / $::env(SLICE_UTILIZATION)}]

# Snap to sites and rows
set site [[lindex [$db getLibs] 0] findSite $::env(PLACE_SITE)]
foreach lib [$db getLibs] {
    set found [$lib findSite $::env(PLACE_SITE)]
    if {$found ne "NULL"} {
        set site $found
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set aspect $::env(SLICE_ASPECT)
set rows [expr {int(ceil(sqrt($core_area / $aspect) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($core_area / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]

# A frozen outline, once the top is planned around it, wins over the estimate
if {[info exists ::env(SLICE_CORE_SIZE)] && $::env(SLICE_CORE_SIZE) ne ""} {
    lassign $::env(SLICE_CORE_SIZE) frozen_width frozen_height
    set core_width [expr {int(round($frozen_width / $site_width)) * $site_width}]
    set core_height [expr {int(round($frozen_height / $row_height)) * $row_height}]
}
set margin_rows [expr {int(round($::env(SLICE_CORE_MARGIN) / $row_height))}]
set margin_y [expr {$margin_rows * $row_height}]
set margin_x [expr {int(round($::env(SLICE_CORE_MARGIN) / $site_width)) * $site_width}]

set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "slice outline: cells %.0f um2, scan swap %.0f um2 (%d flops),\
 placed estimate %.0f um2, macros %.0f um2" $cell_area $scan_area $plain_flops $placed_area $macro_area]
puts [format "slice outline: core %.3f x %.3f um at %.0f%%, die %.3f x %.3f um" \
    $core_width $core_height [expr {100 * $::env(SLICE_UTILIZATION)}] $die_width $die_height]

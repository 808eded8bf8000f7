proc slack_ns {scene min_max} {
    return [expr {[sta::worst_slack_scene [sta::find_scene $scene] $min_max] * 1e9}]
}

proc tns_ns {scene min_max} {
    return [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $min_max] * 1e9}]
}

# utilisation as planned: cells and taps over the row area
proc utilisation {} {
    set block [ord::get_db_block]
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
    }
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    return [expr {$cell_area / $row_area}]
}

proc vt_counts {} {
    set counts [dict create LVT 0 SLVT 0 macro 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match *_ASAP7_75t_SL $name]} {
            dict incr counts SLVT
        } elseif {[string match *_ASAP7_75t_L $name]} {
            dict incr counts LVT
        } else {
            dict incr counts macro
        }
    }
    return $counts
}

proc unit_of {name} {
    set name [string map [list \\ {} $::inst_prefix {}] $name]
    if {[regexp {^(u_[a-z_]+|g_lane\[[0-9]+\]\.u_[a-z_]+)} $name unit]} {
        return $unit
    }
    return top
}

# start, end, slack, logic depth and units of the worst paths
proc path_summary {count} {
    set lines {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] {
        set start [get_full_name [get_property $path_end startpoint]]
        set end [get_full_name [get_property $path_end endpoint]]
        set cells {}
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {![sta::Pin_is_top_level_port $pin]} {
                set inst [get_full_name [sta::Pin_instance $pin]]
                if {[lsearch -exact $cells $inst] < 0} {
                    lappend cells $inst
                }
            }
        }
        set depth [expr {max(0, [llength $cells] - 2)}]
        lappend lines [format "%8.1f %3d  %-24s %-24s %s -> %s" \
            [get_property $path_end slack] $depth \
            [unit_of $start] [unit_of $end] $start $end]
    }
    return $lines
}

# path classes of the closure reports
proc path_class {start end} {
    set start [string map {\\ {}} $start]
    set end [string map {\\ {}} $end]
    if {[string match *.macro/* $start]} {
        return "macro read"
    }
    if {[string match west_* $start] || [string match east_* $end] || [string match ${::inst_prefix}u_stream_port.* $end]} {
        return "stream pass-through"
    }
    if {[string match ${::inst_prefix}u_matcher.* $start] && [string match ${::inst_prefix}u_matcher.* $end]} {
        return "matcher loop"
    }
    if {[string match *.macro/* $end]} {
        return "macro write"
    }
    if {[string match ${::inst_prefix}u_beam_projection.* $start] && [string match ${::inst_prefix}u_beam_projection.* $end]} {
        return "beam projection"
    }
    return "other"
}

# worst setup path of each class, at SS
proc class_summary {count} {
    set worst [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
            -sort_by_slack -corner ss] {
        set start [get_full_name [get_property $path_end startpoint]]
        set end [get_full_name [get_property $path_end endpoint]]
        set class [path_class $start $end]
        if {![dict exists $worst $class]} {
            dict set worst $class [list [get_property $path_end slack] $start $end]
        }
    }
    set lines {}
    foreach class {"matcher loop" "macro read" "macro write" "stream pass-through" "beam projection" "other"} {
        if {[dict exists $worst $class]} {
            lassign [dict get $worst $class] slack start end
            lappend lines [format "%-20s %8.1f  %s -> %s" $class $slack $start $end]
        } else {
            lappend lines [format "%-20s %8s  not among the worst %d endpoints" $class - $count]
        }
    }
    return $lines
}

proc report_stage {stage} {
    set handle [open $::flow_dir/${stage}_summary.rpt w]
    puts $handle [format "%-28s %8.3f ns" "setup WNS, SS" [slack_ns ss max]]
    puts $handle [format "%-28s %8.3f ns" "setup TNS, SS" [tns_ns ss max]]
    puts $handle [format "%-28s %8.3f ns" "setup WNS, FF" [slack_ns ff max]]
    puts $handle [format "%-28s %8.3f ns" "setup TNS, FF" [tns_ns ff max]]
    puts $handle [format "%-28s %8.3f ns" "hold WNS, FF, ideal clock" [slack_ns ff min]]
    puts $handle [format "%-28s %8.1f %%" "utilisation" [expr {100 * [utilisation]}]]
    set counts [vt_counts]
    set cells [expr {[dict get $counts LVT] + [dict get $counts SLVT]}]
    puts $handle [format "%-28s %8d" "cells" $cells]
    puts $handle [format "%-28s %8d" "cells, LVT" [dict get $counts LVT]]
    puts $handle [format "%-28s %8d (%.1f %%)" "cells, SLVT" [dict get $counts SLVT] \
        [expr {100.0 * [dict get $counts SLVT] / $cells}]]
    puts $handle [format "%-28s %8d" "macros" [dict get $counts macro]]
    puts $handle ""
    puts $handle "worst paths: slack (ps), logic depth, start unit, end unit, start -> end"
    foreach line [path_summary 20] {
        puts $handle $line
    }
    puts $handle ""
    puts $handle "worst setup path by class at SS: slack (ps), start -> end"
    foreach line [class_summary 5000] {
        puts $handle $line
    }
    close $handle

    report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
        -format full_clock_expanded -digits 1 > $::flow_dir/${stage}_paths.rpt
    report_design_area > $::flow_dir/${stage}_area.rpt
    report_cell_usage -file $::flow_dir/${stage}_cells.rpt
}

proc png_chunk {type data} {
    set body [encoding convertto iso8859-1 $type]$data
    return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

proc heat_colour {ratio} {
    set level [expr {min(1.0, max(0.0, $ratio))}]
    if {$level < 0.5} {
        set scale [expr {$level / 0.5}]
        return [list 0 [expr {int(255 * $scale)}] [expr {int(160 * (1 - $scale))}]]
    }
    set scale [expr {($level - 0.5) / 0.5}]
    return [list [expr {int(255 * $scale)}] [expr {int(255 * (1 - $scale))}] 0]
}

# global-route usage over capacity in each gcell, summed over the signal
# layers (blue empty, green half, red full, grey under macros and the notch).
# blocked tracks count as used, so the supply stacks under the M9 straps show
# as faint columns.
proc write_congestion {base} {
    set scale 4
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    set columns [llength $grid_x]
    set rows [llength $grid_y]
    set layers {}
    foreach name {M2 M3 M4 M5 M6 M7} {
        lappend layers [[ord::get_db_tech] findLayer $name]
    }
    set blocked {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend blocked [$inst getBBox]
        }
    }
    foreach obstruction [$block getObstructions] {
        lappend blocked [$obstruction getBBox]
    }
    set pitch_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
    set pitch_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
    set histogram [dict create 50 0 80 0 90 0 100 0]
    set open_cells 0
    set image {}
    for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
        set line ""
        set y [expr {[lindex $grid_y $row] + $pitch_y / 2}]
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {[lindex $grid_x $column] + $pitch_x / 2}]
            set inside 0
            foreach box $blocked {
                if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                    set inside 1
                    break
                }
            }
            if {$inside} {
                set pixel [binary format ccc 96 96 96]
            } else {
                set usage 0
                set capacity 0
                foreach layer $layers {
                    incr usage [expr {int([$grid getUsage $layer $column $row])}]
                    incr capacity [expr {int([$grid getCapacity $layer $column $row])}]
                }
                set ratio [expr {$capacity > 0 ? double($usage) / $capacity : 1.0}]
                incr open_cells
                foreach limit {50 80 90 100} {
                    if {100 * $ratio >= $limit} {
                        dict incr histogram $limit
                    }
                }
                set pixel [binary format ccc {*}[heat_colour $ratio]]
            }
            append line [string repeat $pixel $scale]
        }
        lappend image {*}[lrepeat $scale $line]
    }
    set raw ""
    foreach line $image {
        append raw [binary format c 0] $line
    }
    set png [binary format c8 {137 80 78 71 13 10 26 10}]
    append png [png_chunk IHDR [binary format IIccccc [expr {$scale * $columns}] [expr {$scale * $rows}] 8 2 0 0 0]]
    append png [png_chunk IDAT [zlib compress $raw]]
    append png [png_chunk IEND ""]
    set handle [open $base.png wb]
    puts -nonewline $handle $png
    close $handle

    set handle [open $base.rpt w]
    puts $handle "gcells: $columns x $rows, $open_cells outside macros and the notch"
    dict for {limit count} $histogram {
        puts $handle [format "usage over capacity, M2 to M7, at %3d %% or more: %6d gcells (%.2f %%)" \
            $limit $count [expr {100.0 * $count / $open_cells}]]
    }
    close $handle
}

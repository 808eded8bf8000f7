source flow/setup.tcl
read_db $::env(GRID_ODB)

set output [open $::env(GRID_SHAPES) w]
puts $output "dbu [[ord::get_db_block] getDbUnitsPerMicron]"
set shapes 0

# wires and via layers of the supply nets
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                puts $output "[$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                incr shapes
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            lassign [$box getViaXY] x y
            foreach part [$via getBoxes] {
                set layer [$part getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                    continue
                }
                puts $output [format "%s %s %d %d %d %d" [$net getName] [$layer getName] \
                    [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                    [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
                incr shapes
            }
        }
    }
}

# supply pins of the macros, in which the pads of the macro grids sit
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set orient [$inst getOrient]
    lassign [$inst getOrigin] origin_x origin_y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach part [$mpin getGeometry] {
                set layer [$part getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                    continue
                }
                set corners {}
                foreach {x y} [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]] {
                    switch $orient {
                        R0 {}
                        MX {set y [expr {-$y}]}
                        MY {set x [expr {-$x}]}
                        R180 {set x [expr {-$x}]; set y [expr {-$y}]}
                        default {error "grid_shapes: macro [$inst getName] in orientation $orient"}
                    }
                    lappend corners [expr {$x + $origin_x}] [expr {$y + $origin_y}]
                }
                lassign $corners x0 y0 x1 y1
                puts $output [format "pin:%s %s %d %d %d %d" [$net getName] [$layer getName] \
                    [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
                incr shapes
            }
        }
    }
}

close $output
puts "grid shapes: $shapes written to $::env(GRID_SHAPES)"

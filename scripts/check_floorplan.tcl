source flow/settings.tcl

if {![info exists ::env(CHECK_ODB)] || $::env(CHECK_ODB) eq ""} {
    error "CHECK_ODB is not set: the make target gives the level's path"
}
set database $::env(CHECK_ODB)
read_db $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]
set failures 0

proc to_um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# an item that stops with an error has not been evaluated and counts as a FAIL
proc item {name body} {
    set result [catch {uplevel 1 $body} detail]
    if {$result == 1} {
        set detail "cannot evaluate: $detail"
        set ok 0
    } else {
        lassign $detail ok detail
    }
    if {!$ok} {
        incr ::failures
    }
    puts [format "%-4s %-34s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc overlaps {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin]}]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set ports {}
foreach bterm [$block getBTerms] {
    if {[lsearch -exact {POWER GROUND} [$bterm getSigType]] < 0} {
        lappend ports $bterm
    }
}
set notch [odb::Rect x [expr {$width / 4}] 0 [expr {3 * $width / 4}] [expr {$height / 3}]]

item "utilisation" {
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
    }
    set cell_area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
    set value [expr {$cell_area / $row_area}]
    set low [expr {$target_utilisation - $utilisation_tolerance_below}]
    set high [expr {$target_utilisation + $utilisation_tolerance_above}]
    list [expr {$value >= $low && $value <= $high}] \
        [format "%.1f %% of the placeable area, allowed %.0f to %.0f %%" [expr {100 * $value}] \
            [expr {100 * $low}] [expr {100 * $high}]]
}

item "notch free of cells" {
    set inside {}
    foreach inst $cells {
        if {[overlaps [$inst getBBox] $notch]} {
            lappend inside [$inst getName]
        }
    }
    list [expr {[llength $inside] == 0}] \
        "[llength $inside] cells in [to_um [$notch dx]] x [to_um [$notch dy]] um [lrange $inside 0 2]"
}

item "notch blocked on every layer" {
    set missing {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        set covered 0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box getTechLayer] eq $layer && [$box xMin] <= [$notch xMin] && [$box yMin] <= [$notch yMin]
                && [$box xMax] >= [$notch xMax] && [$box yMax] >= [$notch yMax]} {
                set covered 1
            }
        }
        if {!$covered} {
            lappend missing [$layer getName]
        }
    }
    list [expr {[llength $missing] == 0}] "layers without a blockage: [expr {[llength $missing] ? $missing : {none}}]"
}

item "macro halos free of cells" {
    set halo [expr {round($macro_halo * $dbu) - 1}]
    set intruders {}
    foreach macro $macros {
        set box [$macro getBBox]
        set zone [odb::Rect x [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        foreach inst $cells {
            if {[overlaps [$inst getBBox] $zone]} {
                lappend intruders [$inst getName]
            }
        }
    }
    list [expr {[llength $intruders] == 0}] \
        "[llength $intruders] cells within $macro_halo um of [llength $macros] macros [lrange $intruders 0 2]"
}

item "macro orientations" {
    set bad {}
    foreach macro $macros {
        if {[lsearch -exact {R0 MY MX R180} [$macro getOrient]] < 0} {
            lappend bad "[$macro getName] [$macro getOrient]"
        }
    }
    list [expr {[llength $bad] == 0}] "[llength $macros] macros, rotated: [expr {[llength $bad] ? $bad : {none}}]"
}

# R0 and MX keep the pins on the west edge, MY and R180 bring them east
proc pin_side {macro} {
    return [expr {[lsearch -exact {R0 MX} [$macro getOrient]] >= 0 ? "west" : "east"}]
}

item "profile pin edges" {
    set bad {}
    set profiles {}
    foreach macro $macros {
        if {[[$macro getMaster] getName] eq "fakeram_256x128"} {
            lappend profiles $macro
        }
    }
    foreach leg {west east} {
        set members {}
        foreach macro $profiles {
            set centre [expr {([[$macro getBBox] xMin] + [[$macro getBBox] xMax]) / 2}]
            if {($leg eq "west") == ($centre < $width / 2)} {
                lappend members [list $macro $centre]
            }
        }
        set members [lsort -integer -index 1 $members]
        foreach entry $members {
            set macro [lindex $entry 0]
            set box [$macro getBBox]
            set side [pin_side $macro]
            if {($side eq "west" && [$box xMin] == 0) || ($side eq "east" && [$box xMax] == $width)} {
                lappend bad "[$macro getName] faces the die edge"
            }
            if {[$box yMin] > round(0.05 * $dbu)} {
                lappend bad "[$macro getName] is off the south edge"
            }
        }
        if {[llength $members] == 2 && ([pin_side [lindex $members 0 0]] ne "east"
            || [pin_side [lindex $members 1 0]] ne "west")} {
            lappend bad "$leg leg: pin edges do not face the shared channel"
        }
        if {[llength $members] == 0 || [llength $members] > 2} {
            lappend bad "$leg leg holds [llength $members] profiles"
        }
    }
    list [expr {[llength $bad] == 0}] "[llength $profiles] profiles; [expr {[llength $bad] ? [join $bad {; }] : {pins face the channels}}]"
}

item "north macros" {
    set bad {}
    set count 0
    foreach macro $macros {
        if {[[$macro getMaster] getName] ne "fakeram7_128x64"} {
            continue
        }
        incr count
        set box [$macro getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set wanted [expr {$centre < $width / 2 ? "east" : "west"}]
        if {[pin_side $macro] ne $wanted} {
            lappend bad "[$macro getName] pins face [pin_side $macro]"
        }
        if {$height - [$box yMax] > round(0.05 * $dbu)} {
            lappend bad "[$macro getName] is off the north edge"
        }
    }
    list [expr {$count == 2 && [llength $bad] == 0}] \
        "$count macros; [expr {[llength $bad] ? [join $bad {; }] : {flush north, pins towards the grant pins}}]"
}

proc pin_of {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        error "port $name has [llength $pins] pins"
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    return [list [[$box getTechLayer] getName] $box]
}

proc edge_of {box} {
    if {[$box xMin] == 0} {
        return west
    }
    if {[$box xMax] == $::width} {
        return east
    }
    if {[$box yMax] == $::height} {
        return north
    }
    if {[$box yMin] == 0} {
        return south
    }
    return inside
}

set stream_names {}
set handle [open $stream_pin_file]
while {[gets $handle line] >= 0} {
    if {[string trim $line] ne ""} {
        lappend stream_names $line
    }
}
close $handle

item "stream pins, sides and layers" {
    set bad {}
    foreach entry $stream_names {
        lassign $entry name layer
        foreach side {west east} {
            lassign [pin_of ${side}_$name] pin_layer box
            if {[edge_of $box] ne $side || $pin_layer ne $layer || [lsearch -exact {M4 M6} $pin_layer] < 0} {
                lappend bad "${side}_$name [edge_of $box] $pin_layer"
            }
        }
    }
    list [expr {[llength $bad] == 0}] "[llength $stream_names] bits on M4 and M6 [lrange $bad 0 3]"
}

item "stream pins, west equals east" {
    set bad {}
    set previous -1
    foreach entry $stream_names {
        set name [lindex $entry 0]
        lassign [pin_of west_$name] west_layer west_box
        lassign [pin_of east_$name] east_layer east_box
        if {$west_layer ne $east_layer || [$west_box yMin] != [$east_box yMin] || [$west_box yMax] != [$east_box yMax]} {
            lappend bad $name
        }
        if {[$west_box yMin] <= $previous} {
            lappend bad "$name out of order"
        }
        set previous [$west_box yMin]
    }
    list [expr {[llength $bad] == 0}] "layers and offsets match, in file order [lrange $bad 0 3]"
}

item "north pins" {
    set bad {}
    set count 0
    foreach bterm $ports {
        set name [$bterm getName]
        if {[regexp {^(west|east)_} $name]} {
            continue
        }
        lassign [pin_of $name] layer box
        incr count
        if {[edge_of $box] ne "north" || [lsearch -exact $north_layers $layer] < 0} {
            lappend bad "$name [edge_of $box] $layer"
        }
    }
    lassign [pin_of clk] layer box
    set offset [expr {abs(([$box xMin] + [$box xMax]) / 2 - $width / 2)}]
    if {$offset > round($north_pin_pitch * $dbu)} {
        lappend bad "clk [to_um $offset] um from the centre"
    }
    list [expr {[llength $bad] == 0}] "$count pins on $north_layers, clk at the centre [lrange $bad 0 3]"
}

item "no south pins" {
    set south {}
    foreach bterm $ports {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[edge_of $box] eq "south"} {
                    lappend south [$bterm getName]
                }
            }
        }
    }
    list [expr {[llength $south] == 0}] "[llength $south] pins on the south edge"
}

# each chain is followed from scan_in through SI and QN, and through buffers
# and the scan_out gate, to its scan_out port
proc chain_loads {net} {
    set loads {}
    set ports {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            if {$pin eq "SI"} {
                lappend loads $inst
            } elseif {$pin eq "A" && ([string match BUF* [[$inst getMaster] getName]] \
                    || [string match scan_out_gate_* [$inst getName]])} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return [list $loads $ports]
}

item "scan chains" {
    set flops {}
    set plain 0
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        if {$master eq "SDFHx1_ASAP7_75t_L"} {
            dict set flops [$inst getName] 0
        } elseif {[string match DFF* $master] && ![string match spare_* [$inst getName]]} {
            incr plain
        }
    }
    set lengths {}
    set bad {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        while 1 {
            lassign [chain_loads $net] loads chain_ends
            if {[llength $loads] != 1} {
                break
            }
            set flop [lindex $loads 0]
            dict incr flops [$flop getName]
            incr length
            set net [[$flop findITerm QN] getNet]
        }
        if {[llength $loads] > 1} {
            lappend bad "chain $chain forks after $length flops"
        } elseif {$chain_ends ne [list "scan_out\[$chain\]"]} {
            lappend bad "chain $chain does not reach scan_out\[$chain\]"
        }
        lappend lengths $length
    }
    set unstitched 0
    dict for {name count} $flops {
        if {$count != 1} {
            incr unstitched
        }
    }
    if {$unstitched > 0 || $plain > 0} {
        lappend bad "$unstitched scan flops outside a chain or in two, $plain flops without scan"
    }
    list [expr {[llength $bad] == 0}] "lengths [join $lengths {, }] [join $bad {; }]"
}

item "routing layers" {
    set layers [concat $signal_layers $clock_layers]
    set bad {}
    foreach name $layers {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || [$layer getRoutingLevel] < 1 || [$layer getRoutingLevel] > 7} {
            lappend bad $name
        }
    }
    if {[lindex $signal_layers end] ne "M7"} {
        lappend bad "signals stop at [lindex $signal_layers end]"
    }
    foreach bterm $ports {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > 7} {
                    lappend bad [$bterm getName]
                }
            }
        }
    }
    list [expr {[llength $bad] == 0}] "signals [join $signal_layers -], clock [join $clock_layers -] [lrange $bad 0 3]"
}

puts [expr {$failures == 0 ? "all items pass" : "$failures items fail"}]
exit [expr {$failures == 0 ? 0 : 1}]

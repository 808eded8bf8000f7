# wires to route again after an edit of a routed block, shared by the ECO
# stage and the hold round after it

# the nets of every new or moved cell, and of the cells within 1 um of it,
# whose pin access the new cells can take away (DRT-1231 otherwise stops the
# router on an untouched flop's pin)
proc touch_net {net} {
    if {$net ne "NULL" && [$net getSigType] ni $::untouched_types && ![dict exists $::touched $net]} {
        dict set ::touched $net 1
    }
}

proc touch_around {inst} {
    set box [$inst getBBox]
    set reach $::reach
    set size $::bin_size
    for {set bx [expr {([$box xMin] - $reach) / $size - 1}]} {$bx <= ([$box xMax] + $reach) / $size} {incr bx} {
        for {set by [expr {([$box yMin] - $reach) / $size - 1}]} {$by <= ([$box yMax] + $reach) / $size} {incr by} {
            if {![dict exists $::bins [list $bx $by]]} {
                continue
            }
            foreach neighbour [dict get $::bins [list $bx $by]] {
                if {[[$neighbour getMaster] isBlock]} {
                    continue
                }
                set other [$neighbour getBBox]
                if {[$other xMax] < [$box xMin] - $reach || [$other xMin] > [$box xMax] + $reach \
                        || [$other yMax] < [$box yMin] - $reach || [$other yMin] > [$box yMax] + $reach} {
                    continue
                }
                foreach iterm [$neighbour getITerms] {
                    touch_net [$iterm getNet]
                }
            }
        }
    }
}

# the placement of every instance, name to location and master
proc instance_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    return $places
}

# destroys the wires of every net that the edits since $places reach, and of
# the nets at the markers of the router report $drc_report, and returns the
# number of nets left to route. with spread 0 the nets round the pins of the
# touched nets are left alone, and with keep_clock 1 the clock nets keep their
# wires: after a few edits this keeps the rest of the block as it was routed.
proc destroy_changed_wires {block places drc_report {spread 1} {keep_clock 0}} {
    global touched reach bin_size bins untouched_types
    set untouched_types [expr {$keep_clock ? {POWER GROUND CLOCK} : {POWER GROUND}}]
    set touched [dict create]
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $places $name]
                || [dict get $places $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
            lappend changed $inst
        }
    }
    set reach 1000
    set bin_size 5000
    set bins [dict create]
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        dict lappend bins [list [expr {$x / $bin_size}] [expr {$y / $bin_size}]] $inst
    }
    foreach inst $changed {
        touch_around $inst
    }
    puts "eco: [llength $changed] cells new or changed"

    # a net routed again must reach every one of its pins, and an untouched
    # neighbour's wires can cover the access of a pin far from any change
    # (DRT-1231 stopped run 12 on a flop's SE pin). the nets around every pin
    # of the nets so far are therefore routed again too.
    set around [dict create]
    if {$spread} {
        foreach net [dict keys $touched] {
            foreach iterm [$net getITerms] {
                dict set around [$iterm getInst] 1
            }
        }
    }
    foreach inst [dict keys $around] {
        touch_around $inst
    }

    # the signal nets at the router's last markers are routed again too
    set handle [open $drc_report]
    set markers 0
    while {[gets $handle line] >= 0} {
        if {[string match "*violation type*" $line]} {
            incr markers
        }
        foreach source [regexp -all -inline {net:\S+} $line] {
            set net [$block findNet [string range $source 4 end]]
            touch_net $net
        }
    }
    close $handle
    puts "eco: $markers router markers"

    foreach net [dict keys $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [dict size $touched] nets routed again"
    return [dict size $touched]
}

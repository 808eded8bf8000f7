# scan_replace fails on ASAP7, so the flops are swapped here by odb.
# SDFHx1 has only QN, so every chain inverts at each stage.
proc scan_swap {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "DFFHQNx1_ASAP7_75t_L"} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $scan_enable
        incr count
    }
    return $count
}

# synthesis ties the SE pin of the clock gates that it adds low, each through
# a tie cell of its own
proc scan_gates {} {
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set pin [$inst findITerm SE]
        set net [$pin getNet]
        if {$net eq $scan_enable} {
            continue
        }
        set ties {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "TIELOx1_ASAP7_75t_L"} {
                lappend ties [$iterm getInst]
            }
        }
        if {[llength $ties] != 1 || [llength [$net getITerms]] != 2} {
            error "clock gate [$inst getName]: SE is neither scan_en nor a tie of its own"
        }
        $pin disconnect
        $pin connect $scan_enable
        odb::dbInst_destroy [lindex $ties 0]
        odb::dbNet_destroy $net
        incr count
    }
    return $count
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "SDFHx1_ASAP7_75t_L"} {
            lappend flops $inst
        }
    }
    return $flops
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clusters of at most 100 flops by k-means, seeded in strips along the wider
# side, as the tree stage clones its clock gates
proc flop_clusters {entries size} {
    set copies [expr {int(ceil([llength $entries] / double($size)))}]
    if {$copies <= 1} {
        return [list $entries]
    }
    set xs [lsort -integer [lmap entry $entries {lindex $entry 1}]]
    set ys [lsort -integer [lmap entry $entries {lindex $entry 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] > [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set entries [lsort -integer -index $axis $entries]
    set strip [expr {[llength $entries] / $copies}]
    set centres {}
    for {set index 0} {$index < $copies} {incr index} {
        lappend centres [lrange [lindex $entries [expr {$index * $strip + $strip / 2}]] 1 2]
    }
    for {set round 0} {$round < 20} {incr round} {
        set members [lrepeat $copies {}]
        foreach entry $entries {
            lassign $entry flop x y
            set best 0
            set best_distance inf
            for {set index 0} {$index < $copies} {incr index} {
                lassign [lindex $centres $index] cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            lset members $best [concat [lindex $members $best] [list $entry]]
        }
        for {set index 0} {$index < $copies} {incr index} {
            set group [lindex $members $index]
            if {[llength $group] > 0} {
                set sx 0
                set sy 0
                foreach entry $group {
                    incr sx [lindex $entry 1]
                    incr sy [lindex $entry 2]
                }
                lset centres $index [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
            }
        }
    }
    return [lsearch -all -inline -not $members {}]
}

# flops of one cluster in bands of eight rows, each band crossed the other
# way from the one before
proc serpentine {entries downward} {
    set band_height [expr {8 * round($::row_height * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set bands [dict create]
    foreach entry $entries {
        dict lappend bands [expr {[lindex $entry 2] / $band_height}] $entry
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$downward} {
        set keys [lreverse $keys]
    }
    set flops {}
    set eastward 1
    foreach key $keys {
        set band [lsort -integer -index 1 [dict get $bands $key]]
        if {!$eastward} {
            set band [lreverse $band]
        }
        foreach entry $band {
            lappend flops [lindex $entry 0]
        }
        set eastward [expr {!$eastward}]
    }
    return $flops
}

# the clock gate that drives a flop, or the clock port for a free flop
proc clock_group {flop} {
    foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return free
}

# a hop between flops under different clock gates, or under two copies of one
# gate, sees the skew between their branches and mostly needs hold buffers.
# the flops are therefore cut into clusters per clock gate, none larger than a
# gate copy of the tree stage, and each cluster is stitched in one piece. the
# clusters are dealt to the chains in strips by x, and each chain runs down the
# west half of its strip and back up the east half, so that both of its ends
# lie north.
proc scan_order {flops chains} {
    set groups [dict create]
    foreach flop $flops {
        lassign [inst_centre $flop] x y
        dict lappend groups [clock_group $flop] [list $flop $x $y]
    }
    set clusters {}
    dict for {group entries} $groups {
        foreach cluster [flop_clusters $entries 100] {
            set sx 0
            foreach entry $cluster {
                incr sx [lindex $entry 1]
            }
            lappend clusters [list [expr {$sx / [llength $cluster]}] [lsort -integer -index 2 $cluster]]
        }
    }
    set placed {}
    set index 0
    foreach cluster [lsort -integer -index 0 $clusters] {
        foreach entry [lindex $cluster 1] {
            lappend placed [list {*}$entry $index]
        }
        incr index
    }

    set total [llength $placed]
    set order {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set parts [dict create]
        foreach entry [lrange $placed $first $last] {
            dict lappend parts [lindex $entry 3] [lrange $entry 0 2]
        }
        set pieces {}
        dict for {index entries} $parts {
            set sx 0
            set sy 0
            foreach entry $entries {
                incr sx [lindex $entry 1]
                incr sy [lindex $entry 2]
            }
            lappend pieces [list [expr {$sx / [llength $entries]}] [expr {$sy / [llength $entries]}] $entries]
        }
        set pieces [lsort -integer -index 0 $pieces]
        set half [expr {([llength $pieces] + 1) / 2}]
        set down [lsort -integer -decreasing -index 1 [lrange $pieces 0 [expr {$half - 1}]]]
        set up [lsort -integer -index 1 [lrange $pieces $half end]]
        set members {}
        foreach piece $down {
            lappend members {*}[serpentine [lindex $piece 2] 1]
        }
        foreach piece $up {
            lappend members {*}[serpentine [lindex $piece 2] 0]
        }
        lappend order $members
    }
    return $order
}

proc remove_if_unloaded {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        odb::dbInst_destroy $inst
    }
}

proc scan_stitch {chains} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
    set enable_net [[$block findBTerm scan_en] getNet]
    set order [scan_order [scan_flops] $chains]
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set members [lindex $order $chain]
        set input [$block findBTerm "scan_in\[$chain\]"]
        set previous [$input getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in_chain_$chain"]
            $input connect $previous
        }
        foreach flop $members {
            set scan_input [$flop findITerm SI]
            if {[$scan_input getNet] ne "NULL"} {
                $scan_input disconnect
            }
            $scan_input connect $previous
            set previous [[$flop findITerm QN] getNet]
        }

        # the RTL ties scan_out low. the port leaves the tie for an AND of the last
        # flop with scan_en, so that it stays low in functional mode as before.
        set output [$block findBTerm "scan_out\[$chain\]"]
        set tie_net [$output getNet]
        $output disconnect
        remove_if_unloaded $tie_net
        set output_net [odb::dbNet_create $block "scan_out_chain_$chain"]
        $output connect $output_net
        set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
        [$gate findITerm A] connect $previous
        [$gate findITerm B] connect $enable_net
        [$gate findITerm Y] connect $output_net
        lassign [inst_centre [lindex $members end]] x y
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        lappend lengths [llength $members]
    }
    return $lengths
}

# hold buffers by the pins they end on, through chains of hold buffers
set database $::env(HOLD_ODB)
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             fakeram_256x128.lef fakeram7_128x64.lef fakeregfile_64x64.lef} {
    read_lef $platform/lef/$lef
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_hold {inst} {
    return [string match hold* [$inst getName]]
}

# the class of a timing end point
proc end_kind {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        return "macro pins"
    }
    if {[string match ICG* [$master getName]]} {
        return "clock gate enables"
    }
    return [expr {[[$iterm getMTerm] getName] eq "SI" ? "scan hops" : "functional"}]
}

# end points reached forward through buffers and logic, at most a few hundred cells
proc end_kinds {inst} {
    set kinds {}
    set visited [dict create]
    set pending [list $inst]
    while {[llength $pending] > 0 && [dict size $visited] < 500} {
        set pending [lassign $pending current]
        foreach output [$current getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            set net [$output getNet]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                set master [$load getMaster]
                if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
                    lappend kinds [end_kind $iterm]
                } elseif {![dict exists $visited [$load getName]]} {
                    dict set visited [$load getName] 1
                    lappend pending $load
                }
            }
            if {[llength [$net getBTerms]] > 0} {
                lappend kinds "output ports"
            }
        }
    }
    return [lsort -unique $kinds]
}

set counts [dict create]
set areas [dict create]
set total 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} {
        continue
    }
    set kinds [end_kinds $inst]
    set class [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "mixed: [join $kinds {, }]"}]
    if {[llength $kinds] == 0} {
        set class "unloaded"
    }
    set master [$inst getMaster]
    dict incr counts $class
    if {![dict exists $areas $class]} {
        dict set areas $class 0.0
    }
    dict set areas $class [expr {[dict get $areas $class] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr total
}

puts [format "%-34s %8s %10s" "class" "buffers" "area um2"]
foreach class [lsort [dict keys $counts]] {
    puts [format "%-34s %8d %10.1f" $class [dict get $counts $class] [dict get $areas $class]]
}
puts [format "%-34s %8d" "total" $total]

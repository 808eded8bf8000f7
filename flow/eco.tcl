source flow/setup.tcl
source flow/report.tcl
source flow/summary.tcl
source flow/reroute.tcl
source flow/notch.tcl
set ::clock_tree_built 1
read_stage 6_route
foreach scene {ss ff} {
    read_spef -corner $scene $flow_dir/6_route.spef
}
report_tree_stage 6_2_eco_before

# repair on the routed block
# extracted, the routed block is a few ps short of hold at FF on short scan
# and register-to-register paths, and a few nets exceed the slew limit.
# buffers are added where they fit and only the nets whose pins changed are
# routed again.
set block [ord::get_db_block]
set places [instance_places $block]
global_route -start_incremental

# clock skew at the registers
# the tree is balanced on estimated wires. where the extracted skew exceeds
# the target, the largest subtree whose registers all clock earlier than the
# latest less the target gets a delay buffer at its root (run 20: 61 beam
# projection flops in the south-west channel clocked 14 ps before the rest).
set skew_target 70.0
set pad_buffer BUFx2_ASAP7_75t_L
set sram_masters {fakeram_256x128 fakeram7_128x64 fakeregfile_64x64}

proc register_arrivals {} {
    set arrivals [dict create]
    foreach pin [all_registers -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6
                || [get_property [get_cells -of_objects $pin] ref_name] in $::sram_masters} {
            continue
        }
        dict set arrivals [sta::sta_to_db_pin $pin] $arrival
    }
    return $arrivals
}

proc clock_driver {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return $other
        }
    }
    return ""
}

proc latest_below {net arrivals} {
    set latest -1e9
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[dict exists $arrivals $iterm]} {
                set latest [expr {max($latest, [dict get $arrivals $iterm])}]
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {![$master isBlock] && (![$master isSequential] || [string match ICG* [$master getName]])} {
                set output [[$iterm getInst] getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $latest
}

set padded 0
for {set round 0} {$round < 4} {incr round} {
    set arrivals [register_arrivals]
    set earliest_pin ""
    set earliest 1e9
    set latest -1e9
    dict for {iterm arrival} $arrivals {
        if {$arrival < $earliest} {
            set earliest $arrival
            set earliest_pin $iterm
        }
        set latest [expr {max($latest, $arrival)}]
    }
    puts [format "eco: register clock skew %.1f ps (%.1f to %.1f ps)" [expr {$latest - $earliest}] $earliest $latest]
    if {$latest - $earliest <= $skew_target} {
        break
    }
    set floor [expr {$latest - $skew_target}]
    set root ""
    set iterm $earliest_pin
    while {[set driver [clock_driver $iterm]] ne ""} {
        if {[latest_below [$driver getNet] $arrivals] >= $floor} {
            break
        }
        set root $driver
        set inst [$driver getInst]
        set iterm [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    }
    if {$root eq ""} {
        break
    }
    set driven [$root getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $pad_buffer] clock_pad_$padded]
    set pad_net [odb::dbNet_create $block clock_pad_net_$padded]
    $pad_net setSigType CLOCK
    $root disconnect
    $root connect $pad_net
    [$buffer findITerm A] connect $pad_net
    [$buffer findITerm Y] connect $driven
    $buffer setLocation {*}[[$root getInst] getLocation]
    $buffer setPlacementStatus PLACED
    puts "eco: clock pad [$buffer getName] after [[$root getInst] getName]"
    incr padded
}

# clock edges at far registers
# a register hung on an upper level of the tree, far from its driver, gets
# a slow edge (run 20: 109 ps at SS on one flop, where sign-off allows 60 ps
# at TT). TT edges are about 0.9 of SS ones, so every register clock pin over
# 64 ps at SS gets a leaf buffer beside it.
set clock_slew_limit 64.0
set leaf_buffer BUFx6f_ASAP7_75t_L
set far_registers {}
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {[string is double -strict $slew] && $slew > $clock_slew_limit
            && [get_property [get_cells -of_objects $pin] ref_name] ni $sram_masters} {
        lappend far_registers [sta::sta_to_db_pin $pin]
    }
}
set leaf_count 0
foreach iterm $far_registers {
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_buffer] clock_leaf_$leaf_count]
    set leaf_net [odb::dbNet_create $block clock_leaf_net_$leaf_count]
    $leaf_net setSigType CLOCK
    $iterm disconnect
    $iterm connect $leaf_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf_net
    $buffer setLocation {*}[[$iterm getInst] getLocation]
    $buffer setPlacementStatus PLACED
    puts "eco: clock leaf [$buffer getName] for [[$iterm getInst] getName]"
    incr leaf_count
}

# buffers that drive nets round the notch (flow/notch.tcl)
strengthen_notch_drivers $block

# repair_design judges slew at one corner of the two loaded. in run 13 it left
# a BUFx10 net of 73 loads at 309 ps at SS and 327 ps at FF (limit 320 at
# both), which only a session with FF alone showed. a margin of 10% on the
# limit covers the 6% by which FF exceeded SS on that net.
# on the derivative, nets between the two legs' channels run round the notch
# and the reroute below lengthened two of them by 12% (run 20: 287 ps before,
# 322 and 328 ps after, limit 320), so its margin is 20%.
set slew_margin [expr {$block_name in {cowbell_sch_u64 cowbell_sch_u64_f1229} ? 20 : 10}]
repair_design -slew_margin $slew_margin
# the routed derivative misses setup by a few ps where one register fans out to
# the write data of four profile macros (run 20). setup is repaired before hold,
# so that hold buffers are not put on paths that setup repair then reshapes.
repair_timing -setup -repair_tns 100
# the buffers that these repairs put on nets round the notch
strengthen_notch_drivers $block
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 5 -max_buffer_percent 5

# only new and resized cells move: every other placed cell is locked while
# they are legalised, so that its wires stay valid
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name]
            && [lindex [dict get $places $name] 2] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# timing as the repair left it, to compare with the extraction after the
# reroute. a net that the edits split is still timed on its old extraction:
# on run 25's database the parent net of clock_leaf_0, routed anew, delayed
# clkbuf_leaf_4_clk_regs by 10 ps and took hold at FF from +5.17 to -0.27 ps.
foreach {corner delay check} {ss max setup ss min hold ff min hold} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
    puts [format "eco: worst %s at %s after repair %.2f ps" $check $corner [sta::time_sta_ui [$path slack]]]
}

# only the nets of changed cells and of their neighbours are routed again,
# and clock nets that merely pass a change keep their wires. routing every
# net round their pins as well took 60,026 nets in run 25 and moved the
# clock at 4,299 registers by over 1 ps.
destroy_changed_wires $block $places $flow_dir/6_route_drc.rpt 0 1
global_route -end_incremental

route_again $block $flow_dir/6_2_eco_drc.rpt
global_connect
write_db $flow_dir/6_2_eco.odb

source flow/setup.tcl
source flow/report.tcl
source flow/summary.tcl
source flow/reroute.tcl
source flow/notch.tcl
set ::clock_tree_built 1
read_stage 6_2_eco
foreach scene {ss ff} {
    read_spef -corner $scene $flow_dir/6_2_eco.spef
}

# hold round on the block as the ECO stage left it
# the ECO stage repairs slew, setup and hold on the extraction from before its
# reroute, and routing again the nets of its changed cells, clock nets among
# them, moves all three: a new leaf buffer on a register's clock net can make
# that register's clock later and take hold below zero, and a rerouted net
# can come out longer than its repair assumed and take slew over the limit.
# this round reads the rerouted block's own extraction and, only where a pin
# exceeds the slew or capacitance limit at SS or FF, or an endpoint misses
# hold at SS or FF or setup at SS, repairs it, and routes again the few nets
# round the new and resized cells. a block without a miss is passed on
# unchanged, byte for byte.
set hold_margin 5
proc worst_slack {delay corner} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        error "eco_hold: no $delay path at $corner"
    }
    return [sta::time_sta_ui [[lindex $paths 0] slack]]
}
proc misses {delay corner} {
    return [llength [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]]
}
set missed 0
foreach corner {ss ff} {
    set worst [worst_slack min $corner]
    set count [misses min $corner]
    puts [format "eco_hold: worst hold at %s %.2f ps, %d endpoints below 0" $corner $worst $count]
    incr missed $count
}

# setup after the reroute
# at 1228.8 MHz the ECO stage's reroute can take a few ps of setup too, so the
# round also repairs setup where an endpoint misses it at SS, with a 3 ps margin
set setup_worst [worst_slack max ss]
set setup_missed [misses max ss]
puts [format "eco_hold: worst setup at ss %.2f ps, %d endpoints below 0" $setup_worst $setup_missed]

# slew and capacitance after the reroute, against the Liberty limits at both
# loaded corners
set slew_worst [sta::max_slew_check_slack]
set slew_missed [sta::max_slew_violation_count]
set cap_missed [sta::max_capacitance_violation_count]
puts [format "eco_hold: worst slew slack %.2f ps, %d pins over the slew limit, %d over the capacitance limit" \
    $slew_worst $slew_missed $cap_missed]

if {$missed == 0 && $setup_missed == 0 && $slew_missed == 0 && $cap_missed == 0} {
    puts "eco_hold: no slew, capacitance, hold or setup miss, 6_2_eco passed on unchanged"
    # a copy keeps its source's date, which would leave the stage out of date
    foreach suffix {.odb _drc.rpt} {
        file copy -force $flow_dir/6_2_eco$suffix $flow_dir/6_3_hold$suffix
        file mtime $flow_dir/6_3_hold$suffix [clock seconds]
    }
    exit 0
}

set block [ord::get_db_block]
set places [instance_places $block]
global_route -start_incremental
# the margin of the ECO stage's slew repair
if {$slew_missed > 0 || $cap_missed > 0} {
    repair_design -slew_margin [expr {$block_name in {cowbell_sch_u64 cowbell_sch_u64_f1229} ? 20 : 10}]
}
if {$setup_missed > 0} {
    repair_timing -setup -setup_margin 3 -repair_tns 100
}
# the buffers that these repairs put on nets round the notch (flow/notch.tcl)
strengthen_notch_drivers $block
if {$missed > 0 || $setup_missed > 0} {
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1
}

# only the new and resized cells move: every other placed cell is locked while
# they are legalised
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

# the nets of the new buffers and of the cells within 1 um of them, the clock
# nets excepted, are routed again. a wider reach (every net round the pins of
# those nets) took 29,673 nets for 11 buffers in a trial on run 23's database,
# clock leaves among them, and would move hold again.
destroy_changed_wires $block $places $flow_dir/6_2_eco_drc.rpt 0 1
global_route -end_incremental
route_again $block $flow_dir/6_3_hold_drc.rpt
global_connect
write_db $flow_dir/6_3_hold.odb

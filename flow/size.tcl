source flow/setup.tcl
set ::clock_tree_built 1
read_stage 5_cts

# clock wire model of the tree stage
set_wire_rc -clock -layer M5
set_wire_rc -clock -h_resistance 0.0195 -h_capacitance 0.2089 -v_resistance 0.0179 -v_capacitance 0.0939
estimate_parasitics -placement

# timing graph
# every standard cell off the clock network is written with its pins and its
# nets at SS, and every flop, macro and port pin on those nets as a boundary.
# the engine tightens the required times by the difference between the SDC
# period and CLOCK_PERIOD_PS.
set sdc_period [get_property [get_clocks clk] period]
regexp {set_dont_use \{([^\}]*)\}} [info body design_settings] -> dont_use
set ss [sta::find_scene ss]
set graph_file $flow_dir/5_1_size_graph.txt
set graph [open $graph_file w]
puts $graph [format "tighten %.3f" [expr {$sdc_period - $::env(CLOCK_PERIOD_PS)}]]
puts $graph "dont_use $dont_use"

proc pin_timing {pin} {
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    return [list $arrival [get_property $pin slew_max] [get_property $pin slack_max] [get_property $pin slack_min]]
}

set nets {}
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} {
        continue
    }
    set name [get_full_name $cell]
    set fixed [expr {[$inst isDoNotTouch] || [string match delaybuf_* $name] || [string match hold* $name]}]
    set clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set clock 1
        }
    }
    if {$clock} {
        continue
    }
    puts $graph "cell $name [$master getName] $fixed"
    foreach pin [get_pins -of_objects $cell] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || $net eq "NULL"} {
            continue
        }
        set net_name [get_full_name $net]
        dict set nets $net_name $net
        puts $graph "pin $name [get_property $pin lib_pin_name] [get_property $pin direction] $net_name [pin_timing $pin]"
    }
}

# nets and their boundary pins
foreach {net_name net} $nets {
    puts $graph "net $net_name [expr {[sta::Net_capacitance $net $ss max] * 1e15}]"
    foreach pin [get_pins -quiet -of_objects $net] {
        set cell [get_cells -of_objects $pin]
        set inst [sta::sta_to_db_inst $cell]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} {
            puts $graph "boundary $net_name [get_full_name $cell] [$master getName] [get_property $pin lib_pin_name]\
                [get_property $pin direction] [pin_timing $pin]"
        }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        puts $graph "port $net_name [get_full_name $port] [get_property $port direction]\
            [get_property $port slew_max] [get_property $port slack_max]"
    }
}
close $graph

# sizing
set liberty_files {}
foreach vt {LVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
            SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        lappend liberty_files $lib_dir/asap7sc7p5t_[format $group $vt]
    }
}
set size_start [clock seconds]
exec python3 scripts/gate_size.py --graph $graph_file --masters $flow_dir/5_1_size_masters.txt \
    --report $flow_dir/5_1_size.rpt --period $::env(CLOCK_PERIOD_PS) --guard 40 {*}$liberty_files >@ stdout 2>@ stderr
puts "sizing engine: [expr {[clock seconds] - $size_start}] s"

# new masters
set masters [open $flow_dir/5_1_size_masters.txt]
set resized 0
while {[gets $masters line] >= 0} {
    lassign [split $line] name master
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    incr resized
}
close $masters
puts "cells resized: $resized"
detailed_placement

write_db $flow_dir/5_1_size.odb
write_sdc -no_timestamp $flow_dir/5_1_size.sdc

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set corner [string tolower [setting FLAT_CORNER ""]]
set mode [setting FLAT_MODE func]
set top [setting TOP cowbell_sch]
# parasitics files are named after the level, which may differ from the cell
set view [setting VIEW_NAME $top]
set netlist [setting FLAT_NETLIST ""]
if {$netlist eq ""} { error "FLAT_NETLIST is not set: the make target gives the level's path" }
set spef_dir [setting FLAT_SPEF_DIR ""]
if {$spef_dir eq ""} { error "FLAT_SPEF_DIR is not set: the make target gives the level's path" }
set flat_dir [setting FLAT_DIR ""]
if {$flat_dir eq ""} { error "FLAT_DIR is not set: the make target gives the level's path" }
set count [setting FLAT_COUNT 4]
set runs [setting FLAT_RUNS "even 0 later 55 earlier -630"]
set name [setting FLAT_NAME ${corner}_$mode]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set sram_masters {fakeram_256x128 fakeram7_128x64 fakeregfile_64x64}
set started [clock seconds]

proc cannot_measure {message} {
    puts "FAIL flat array: cannot measure: $message"
    exit 2
}

# ports of the block, from the head of its netlist
proc block_ports {netlist top} {
    set input [open $netlist]
    set text ""
    set found 0
    while {[gets $input line] >= 0} {
        if {!$found} {
            set found [regexp "^\\s*module\\s+$top\\s*\\(" $line]
        } elseif {[regexp {^\s*(wire|endmodule)\y} $line]} {
            break
        }
        if {$found} {
            append text $line\n
        }
    }
    close $input
    if {!$found} {
        error "$netlist has no module $top"
    }
    set ports {}
    foreach {- direction range port} [regexp -all -inline {\m(input|output)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $text] {
        set width 1
        if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
            set width [expr {$high - $low + 1}]
        }
        lappend ports [list $port $direction $width]
    }
    return $ports
}

# stream ports join the neighbours, and every other port gets a top port of
# its own, suffixed with the instance number
proc top_port {port index count} {
    if {[regexp {^west_(.*)$} $port -> field]} {
        return [expr {$index == 0 ? $port : "stream_${index}_$field"}]
    }
    if {[regexp {^east_(.*)$} $port -> field]} {
        return [expr {$index == $count - 1 ? $port : "stream_[expr {$index + 1}]_$field"}]
    }
    return ${port}_$index
}

proc write_array {file module top ports count} {
    set declarations {}
    set wires {}
    set names {}
    set pins {}
    for {set index 0} {$index < $count} {incr index} {
        set connections {}
        foreach entry $ports {
            lassign $entry port direction width
            set net [top_port $port $index $count]
            set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
            lappend connections ".$port\($net\)"
            if {[string match stream_* $net]} {
                dict set wires $net "  wire $range$net;"
            } elseif {$net ni $names} {
                lappend names $net
                lappend declarations "  $direction $range$net;"
                foreach bit [bits $net $width] {
                    dict lappend pins $bit [list *P $bit [expr {$direction eq "input" ? "I" : "O"}]]
                }
            }
            foreach bit [bits $net $width] block_bit [bits $port $width] {
                dict lappend pins $bit [list *I u_array_$index:$block_bit [expr {$direction eq "input" ? "I" : "O"}]]
            }
        }
        lappend instances "  $top u_array_$index ([join $connections {, }]);"
    }
    set handle [open $file.v.[pid] w]
    puts $handle "module $module ([join $names {, }]);"
    puts $handle [join $declarations \n]
    if {[dict size $wires]} {
        puts $handle [join [dict values $wires] \n]
    }
    puts $handle [join $instances \n]
    puts $handle endmodule
    close $handle
    file rename -force $file.v.[pid] $file.v

    # the top's own parasitics, which join each top net's pins through a
    # negligible resistance. without them OpenSTA would keep the parts of a net
    # that each instance's SPEF holds apart, and a net driven from outside an
    # instance (clk, every input) would lose its wires inside it.
    set handle [open $file.spef.[pid] w]
    puts $handle "*SPEF \"ieee 1481-1999\"\n*DESIGN \"$module\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"flat_array.tcl\""
    puts $handle "*VERSION \"\"\n*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
    puts $handle "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
    dict for {net nodes} $pins {
        puts $handle "*D_NET $net 0\n*CONN"
        foreach node $nodes {
            puts $handle [join $node]
        }
        puts $handle "*RES"
        set number 0
        foreach from [lrange $nodes 0 end-1] to [lrange $nodes 1 end] {
            puts $handle "[incr number] [lindex $from 1] [lindex $to 1] 0.001"
        }
        puts $handle "*END\n"
    }
    close $handle
    file rename -force $file.spef.[pid] $file.spef
}

proc bits {name width} {
    if {$width == 1} {
        return [list $name]
    }
    set found {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend found [format {%s[%d]} $name $bit]
    }
    return $found
}

# the mode's SDC, read in an interpreter of its own that records the
# constraints, so that they can be put on each instance's ports
proc record_sdc {mode ports} {
    set reader [interp create]
    set ::sdc [dict create period "" uncertainty {} propagated 0 cases {} delays {} derates {} drives {} loads {}]
    set ::sdc_ports $ports
    $reader eval {set ::clock_tree_built 1}
    foreach command {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis set_input_delay
            set_output_delay set_timing_derate set_driving_cell set_load get_ports get_clocks get_lib_cells
            all_inputs at_mean_arrival set_multicycle_path} {
        $reader alias $command sdc_$command
    }
    $reader eval {rename source sdc_source}
    $reader alias source sdc_source $reader
    set file [setting [string toupper SDC_$mode] constraints/cowbell_sch_$mode.sdc]
    if {[catch {$reader eval [list source $file]} message]} {
        error "$file: $message"
    }
    foreach group {west_inputs east_outputs north_inputs north_outputs} {
        if {[catch {$reader eval set $group} ports]} {
            error "$file sets no $group"
        }
        dict set ::sdc groups $group $ports
    }
    interp delete $reader
    if {[dict get $::sdc period] eq ""} {
        error "$file creates no clock"
    }
    return $::sdc
}

proc sdc_source {reader file} {
    if {$file eq "/opt/signoff/sdc.tcl"} {
        return
    }
    $reader eval [list sdc_source $file]
}

proc sdc_port_names {pattern} {
    set found {}
    foreach entry $::sdc_ports {
        lassign $entry port direction width
        foreach bit [bits $port $width] {
            if {[string match [string map {[ \\[ ] \\]} $pattern] $bit]} {
                lappend found $bit
            }
        }
    }
    return $found
}

proc sdc_get_ports {patterns} {
    set found {}
    foreach pattern $patterns {
        set bits [sdc_port_names $pattern]
        if {![llength $bits]} {
            error "no port matches $pattern"
        }
        lappend found {*}[lmap bit $bits {list port $bit}]
    }
    return $found
}

proc sdc_all_inputs {} {
    set found {}
    foreach entry $::sdc_ports {
        if {[lindex $entry 1] eq "input"} {
            lappend found {*}[sdc_get_ports [lindex $entry 0]*]
        }
    }
    return [lsort -unique $found]
}

proc sdc_get_clocks {name} {
    if {$name ne "clk"} {
        error "unknown clock $name"
    }
    return [list clock clk]
}

proc sdc_get_lib_cells {patterns} {
    return [list lib_cells $patterns]
}

proc sdc_at_mean_arrival {clock} {
    return {-clock clk -reference_pin mean}
}

proc sdc_create_clock {args} {
    if {[lindex $args 0] ne "-name" || [lindex $args 1] ne "clk" || [lindex $args 2] ne "-period"} {
        error "create_clock $args: expected -name clk -period"
    }
    dict set ::sdc period [lindex $args 3]
}

proc sdc_set_clock_uncertainty {side value clocks} {
    dict set ::sdc uncertainty [string trimleft $side -] $value
}

proc sdc_set_propagated_clock {clocks} {
    dict set ::sdc propagated 1
}

proc sdc_set_case_analysis {value ports} {
    foreach port $ports {
        dict set ::sdc cases [lindex $port 1] $value
    }
}

proc sdc_set_multicycle_path {args} {
    error "set_multicycle_path is for the flow's own scan_en timing"
}

proc sdc_set_input_delay {args} {
    dict lappend ::sdc delays [list input {*}[delay_arguments $args]]
}

proc sdc_set_output_delay {args} {
    dict lappend ::sdc delays [list output {*}[delay_arguments $args]]
}

# {side value ports}, with the clock and the reference pin left to the array
proc delay_arguments {arguments} {
    set side ""
    set ports {}
    set value ""
    for {set at 0} {$at < [llength $arguments]} {incr at} {
        set word [lindex $arguments $at]
        switch -- $word {
            -clock - -reference_pin { incr at }
            -max - -min { set side [string trimleft $word -] }
            default {
                if {[string is double -strict $word]} {
                    set value $word
                } else {
                    set ports $word
                }
            }
        }
    }
    if {$side eq "" || $value eq "" || ![llength $ports]} {
        error "cannot read the delay '$arguments'"
    }
    return [list $side $value $ports]
}

proc sdc_set_timing_derate {args} {
    dict lappend ::sdc derates $args
}

proc sdc_set_driving_cell {args} {
    dict lappend ::sdc drives $args
}

proc sdc_set_load {value ports} {
    dict lappend ::sdc loads [list $value $ports]
}

# the array's pins for the block's ports, of one instance
proc instance_pins {ports index} {
    global count
    set found {}
    foreach entry $ports {
        lassign $entry kind bit
        if {$kind ne "port"} {
            error "expected ports, not $kind"
        }
        regexp {^([^[]+)(.*)$} $bit -> port bus
        set net [top_port $port $index $count]
        if {![string match stream_* $net]} {
            lappend found [get_ports $net$bus]
        }
    }
    return $found
}

# worst path end of one group of paths: {slack startpoint endpoint count}
proc worst_end {side ends_wanted args} {
    set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count $ends_wanted -endpoint_path_count 1 \
        {*}$args]
    if {![llength $ends]} {
        return {}
    }
    set worst ""
    set endpoints {}
    foreach end $ends {
        dict set endpoints [get_full_name [$end pin]] 1
        if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    set start [get_full_name [[[$worst path] start_path] pin]]
    return [list [sta::time_sta_ui [$worst slack]] $start [get_full_name [$worst pin]] [dict size $endpoints]]
}

proc run {} {
    global corner mode top view netlist spef_dir flat_dir count runs name platform sram_masters
    if {$corner ni {ss ff}} {
        error "FLAT_CORNER must be ss or ff"
    }
    if {$mode ni {func shift}} {
        error "FLAT_MODE must be func or shift"
    }
    set side [expr {$corner eq "ss" ? "max" : "min"}]
    set check [expr {$corner eq "ss" ? "setup" : "hold"}]
    file mkdir $flat_dir
    sta::set_thread_count [setting THREADS 4]

    # libraries of the corner
    set tag [string toupper $corner]
    set lib_dir $platform/lib/NLDM
    # the platform's suppressions are written for openroad
    suppress_msg 1212 1140
    foreach vt {LVT SLVT} {
        read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    # the SRAMs have a single typical view, used at every corner
    foreach macro $sram_masters {
        read_liberty $lib_dir/$macro.lib
    }

    # netlists
    set ports [block_ports $netlist $top]
    set module ${top}_array_$count
    write_array $flat_dir/$module $module $top $ports $count
    read_verilog $netlist
    read_verilog $flat_dir/$module.v
    link_design $module

    # parasitics, the top's first, then each instance its own copy
    set spef $spef_dir/${view}_$corner.spef
    if {![file exists $spef]} {
        error "no $spef"
    }
    read_spef $flat_dir/$module.spef
    for {set index 0} {$index < $count} {incr index} {
        read_spef -path u_array_$index $spef
    }
    # a SPEF of another netlist leaves nets bare, which no warning count
    # shows. dummy clock loads and unused outputs drive nothing and have none.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {[regexp -all {Found \d+} $annotation] != 2 || ![regexp {Found (\d+) unannotated} $annotation -> unannotated]} {
        error "cannot read report_parasitic_annotation"
    }
    set bare 0
    foreach line [lrange [split [lindex [split [string map {"Found" \x01} $annotation] \x01] 1] \n] 1 end] {
        set line [string trim $line]
        if {![regexp {^u_array_\d+/} $line]} {
            continue
        }
        set pin [sta::find_pin $line]
        if {$pin eq "NULL"} {
            error "report_parasitic_annotation names $line, which is no pin"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] > 1} {
            incr bare
        }
    }
    puts "flat array: $unannotated drivers without parasitics, $bare of them inside an instance with a load"
    if {$bare > 0} {
        error "$bare loaded nets inside the instances have no parasitics in $spef"
    }

    # constraints of the mode
    set sdc [record_sdc $mode $ports]
    set period [dict get $sdc period]
    for {set index 0} {$index < $count} {incr index} {
        set clock clk_$index
        create_clock -name $clock -period $period [get_ports $clock]
        dict for {which value} [dict get $sdc uncertainty] {
            set_clock_uncertainty -$which $value [get_clocks $clock]
        }
        set_propagated_clock [get_clocks $clock]
    }
    set_operating_conditions -analysis_type on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    foreach arguments [dict get $sdc derates] {
        if {[lindex $arguments end 0] eq "lib_cells"} {
            set lib_cells [get_lib_cells -quiet [lindex $arguments end 1]]
            if {![llength $lib_cells]} {
                error "no library cell matches [lindex $arguments end 1]"
            }
            set_timing_derate {*}[lrange $arguments 0 end-1] $lib_cells
        } else {
            set_timing_derate {*}$arguments
        }
    }
    for {set index 0} {$index < $count} {incr index} {
        dict for {port value} [dict get $sdc cases] {
            set_case_analysis $value [get_ports ${port}_$index]
        }
    }
    foreach arguments [dict get $sdc drives] {
        for {set index 0} {$index < $count} {incr index} {
            set pins [instance_pins [lindex $arguments end] $index]
            if {[llength $pins]} {
                set_driving_cell {*}[lrange $arguments 0 end-1] $pins
            }
        }
    }
    foreach entry [dict get $sdc loads] {
        lassign $entry value targets
        for {set index 0} {$index < $count} {incr index} {
            set pins [instance_pins $targets $index]
            if {[llength $pins]} {
                set_load $value $pins
            }
        }
    }

    # OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
    # shift mode every register behind a gate would go untimed. the gates' SE
    # pins are held at 0 instead, which times the same open gate.
    if {$mode eq "shift"} {
        set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
        set gate_enables [get_pins -quiet -of_objects $gates -filter "lib_pin_name == SE"]
        if {![llength $gate_enables]} {
            error "no clock gate SE pins in the array"
        }
        set_case_analysis 0 $gate_enables
    }

    # port budgets from each instance's mean register clock arrival, as the
    # block's SDC takes them. sta reads no LEF, so the helper can't tell the
    # SRAMs from registers; they are named here, as its openroad session
    # leaves them out.
    source /opt/signoff/sdc.tcl
    set ::clock_tree_built 1
    proc ::clock_arrival::macros {} {
        return $::sram_masters
    }
    set references {}
    for {set index 0} {$index < $count} {incr index} {
        set outside [at_mean_arrival clk_$index]
        lappend references [get_full_name [lindex $outside 3]]
        foreach entry [dict get $sdc delays] {
            lassign $entry direction delay_side value targets
            set pins [instance_pins $targets $index]
            if {[llength $pins]} {
                set_${direction}_delay {*}$outside -$delay_side $value $pins
            }
        }
    }
    puts "flat array: port budgets referred to [join $references {, }]"

    set results [open $flat_dir/$name.txt.partial w]
    puts $results "session $name corner $corner mode $mode check $check instances $count period $period"
    set failures 0
    foreach {run step} $runs {
        # source latency of each instance
        set latencies {}
        for {set index 0} {$index < $count} {incr index} {
            set latency [expr {$step >= 0 ? $index * $step : ($count - 1 - $index) * -$step}]
            set_clock_latency -source $latency [get_clocks clk_$index]
            lappend latencies $latency
        }
        puts $results "run $run step $step latencies $latencies"

        # path groups
        set groups {}
        for {set index 0} {$index < $count} {incr index} {
            set cells($index) [get_cells u_array_$index/*]
        }
        for {set index 0} {$index < $count} {incr index} {
            set north_in [instance_pins [dict get $sdc groups north_inputs] $index]
            set north_out [instance_pins [dict get $sdc groups north_outputs] $index]
            lappend groups [list internal u_array_$index -from $cells($index) -to $cells($index)]
            lappend groups [list north_in u_array_$index -from $north_in]
            lappend groups [list north_out u_array_$index -from $cells($index) -to $north_out]
            if {$index + 1 < $count} {
                lappend groups [list joint u_array_$index>u_array_[expr {$index + 1}] -from $cells($index) \
                    -to $cells([expr {$index + 1}])]
            }
        }
        lappend groups [list west_in u_array_0 -from [instance_pins [dict get $sdc groups west_inputs] 0]]
        lappend groups [list east_out u_array_[expr {$count - 1}] \
            -to [instance_pins [dict get $sdc groups east_outputs] [expr {$count - 1}]]]

        set worst_group ""
        foreach group $groups {
            set arguments [lassign $group kind label]
            set found [worst_end $side [expr {$kind eq "joint" ? 1000 : 1}] {*}$arguments]
            if {![llength $found]} {
                puts $results "group $run $kind $label none"
                puts "FAIL $run $kind $label: no $check path"
                incr failures
                continue
            }
            lassign $found slack start end paths
            puts $results [format "group %s %s %s %.2f %d %s %s" $run $kind $label $slack $paths $start $end]
            if {$kind eq "joint" && $paths != 65} {
                puts "FAIL $run joint $label: $paths of 65 stream inputs have a $check path"
                incr failures
            }
            if {$slack < 0} {
                incr failures
            }
            if {$worst_group eq "" || $slack < $worst_group} {
                set worst_group $slack
            }
            set where [expr {$kind eq "joint" ? "over $paths stream inputs" : "from $start to $end"}]
            puts [format "%s %-7s %-9s %-21s %s %8.2f ps %s" [expr {$slack >= 0 ? "PASS" : "FAIL"}] \
                $run $kind $label $check $slack $where]
            report_checks -path_delay $side -format full_clock_expanded -digits 2 {*}$arguments \
                >> $flat_dir/${name}_paths.rpt
        }

        # every path of the array lies in one of the groups above
        set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
        puts $results [format "worst %s %.2f" $run $worst]
        if {$worst_group eq "" || abs($worst - $worst_group) > 0.005} {
            puts [format "FAIL %s: the array's worst %s slack %.2f ps lies outside the groups (%s)" $run $check $worst \
                $worst_group]
            incr failures
        }
    }
    puts $results "result [expr {$failures ? {FAIL} : {PASS}}]"
    close $results
    file rename -force $flat_dir/$name.txt.partial $flat_dir/$name.txt
    puts "[expr {$failures ? {FAIL} : {PASS}}] flat array $name: $count instances of $top, $mode mode, $corner $check,\
        [expr {[clock seconds] - $::started}] s"
    return $failures
}

# table of every session beside the block alone and the models
proc session_results {file} {
    if {![file exists $file]} {
        error "no $file"
    }
    set handle [open $file]
    set results [dict create]
    while {[gets $handle line] >= 0} {
        switch -- [lindex $line 0] {
            session - run {}
            group {
                lassign $line - run kind label slack paths start end
                dict set results $run $kind $label [list $slack $start $end]
            }
            worst { dict set results worst [lindex $line 1] [lindex $line 2] }
            result { dict set results result [lindex $line 1] }
            default { error "$file: cannot read '$line'" }
        }
    }
    close $handle
    if {![dict exists $results result]} {
        error "$file has no result line"
    }
    return $results
}

proc model_slack {log check} {
    if {![file exists $log]} {
        error "no $log"
    }
    set handle [open $log]
    set text [read $handle]
    close $handle
    if {![regexp -line "^PASS $check +\\S+: worst slack +(\\S+) ps" $text -> slack]} {
        error "$log has no passing $check line"
    }
    return $slack
}

proc table {} {
    global flat_dir count
    set abutment_dir [setting FLAT_ABUT_DIR ""]
    if {$abutment_dir eq ""} { error "FLAT_ABUT_DIR is not set: the make target gives the level's path" }
    set runs [lmap {run step} [setting FLAT_RUNS "even 0 later 55 earlier -630"] {set run}]
    set failures 0
    set lines {}
    set worse {}
    foreach mode {func shift} {
        foreach {corner check} {ss setup ff hold} {
            set flat [session_results $flat_dir/${corner}_$mode.txt]
            set alone [session_results $flat_dir/alone_${corner}_$mode.txt]
            if {[dict get $flat result] ne "PASS"} {
                incr failures
            }
            if {[dict get $alone result] ne "PASS"} {
                incr failures
            }
            set model "n/a"
            if {$mode eq "func"} {
                set model [model_slack $abutment_dir/$corner.log $check]
            }
            lappend lines "" "$mode mode, $check at [string toupper $corner], slack in ps, [dict get $flat result]"
            lappend lines [format "%-10s %-22s %8s %8s %s" group instance alone models \
                [join [lmap run $runs {format %8s $run}] " "]]
            set rows {}
            for {set index 0} {$index < $count} {incr index} {
                lappend rows internal u_array_$index north_in u_array_$index north_out u_array_$index
                if {$index + 1 < $count} {
                    lappend rows joint u_array_$index>u_array_[expr {$index + 1}]
                }
            }
            lappend rows west_in u_array_0 east_out u_array_[expr {$count - 1}]
            foreach {kind label} $rows {
                set reference "-"
                if {$kind ne "joint"} {
                    if {![dict exists $alone alone $kind u_array_0]} {
                        error "alone_${corner}_$mode.txt has no $kind figure"
                    }
                    set reference [lindex [dict get $alone alone $kind u_array_0] 0]
                }
                set columns {}
                foreach run $runs {
                    if {![dict exists $flat $run $kind $label]} {
                        lappend columns [format %8s none]
                        incr failures
                        continue
                    }
                    lassign [dict get $flat $run $kind $label] slack start end
                    lappend columns [format %8.2f $slack]
                    if {$kind eq "internal" && $reference ne "-" && $slack < $reference - 0.005} {
                        lappend worse [format "%s %s %s %s: %.2f ps in the array, %.2f ps alone, from %s to %s" \
                            $mode $check $run $label $slack $reference $start $end]
                    }
                }
                lappend lines [format "%-10s %-22s %8s %8s %s" $kind $label $reference \
                    [expr {$kind eq "joint" ? $model : "-"}] [join $columns " "]]
            }
        }
    }
    lappend lines ""
    if {[llength $worse]} {
        lappend lines "internal paths worse in the array than alone:" {*}$worse
    } else {
        lappend lines "no internal path is worse in the array than alone"
    }
    lappend lines "[expr {$failures ? {FAIL} : {PASS}}] flat array, every session and run"
    set handle [open $flat_dir/flat_array.rpt w]
    puts $handle [join $lines \n]
    close $handle
    puts [join $lines \n]
    return $failures
}

if {[setting FLAT_STEP time] eq "table"} {
    if {[catch table failures]} {
        puts "FAIL flat array: cannot tabulate: $failures"
        exit 2
    }
} elseif {[catch run failures]} {
    puts $::errorInfo
    cannot_measure $failures
}
exit [expr {$failures > 0}]

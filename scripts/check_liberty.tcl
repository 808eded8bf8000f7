proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set step [setting CHECK_STEP ""]
set corner [string tolower [setting CHECK_CORNER ""]]
set mode [setting CHECK_MODE func]
set top [setting TOP cowbell_sch]
# model files are named after the level, which may differ from the cell
set view [setting VIEW_NAME $top]
set views_dir [setting VIEWS_DIR ""]
if {$views_dir eq ""} { error "VIEWS_DIR is not set: the make target gives the level's path" }
set check_dir [setting CHECK_DIR ""]
if {$check_dir eq ""} { error "CHECK_DIR is not set: the make target gives the level's path" }
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set lib_dir $platform/lib/NLDM
set limit_ps 5.0
set block_file $check_dir/block_${corner}_$mode.txt

proc cannot_measure {message} {
    puts "FAIL liberty check: cannot measure: $message"
    exit 2
}

proc read_corner_libraries {} {
    global lib_dir corner
    set tag [string toupper $corner]
    foreach vt {LVT SLVT} {
        read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_64x64} {
        read_liberty $lib_dir/$macro.lib
    }
}

# the view's constraints on either side, in the mode of the view.
# write_timing_model characterises the block without the SDC's derates and
# leaves them to the parent, so both sides are timed without them. set_drive 0
# does not clear a driving cell in OpenSTA, so set_driving_cell is skipped
# while the SDC is read, as in the view.
proc read_view_constraints {} {
    set ::clock_tree_built 1
    rename ::set_driving_cell ::sdc_set_driving_cell
    proc ::set_driving_cell {args} {}
    read_sdc [setting [string toupper SDC_$::mode] constraints/cowbell_sch_$::mode.sdc]
    rename ::set_driving_cell {}
    rename ::sdc_set_driving_cell ::set_driving_cell
    unset_timing_derate
    # held at 0 in shift mode, as in the view: OpenSTA passes no clock edge
    # through an ICG whose SE is held at 1
    if {$::mode eq "shift"} {
        set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] \
            -filter "lib_pin_name == SE"]
        if {[llength $gate_enables] > 0} {
            set_case_analysis 0 $gate_enables
        }
    }
}

# port timing as write_timing_model defines it, in ps from the clk edge at
# the port. an input's setup and hold count from its input delay, so they
# include the driving cell.
proc measure_port {name direction} {
    set found {}
    if {$direction eq "input"} {
        if {[sta::pin_case_logic_value [sta::get_port_pin [get_ports $name]]] in {0 1}} {
            return [list constant 0]
        }
        foreach rf {rise fall} {
            foreach {quantity side} {setup max hold min} {
                set ends [find_timing_paths -${rf}_from [get_ports $name] -path_delay $side]
                if {[llength $ends] == 0} {
                    lappend found ${quantity}_$rf none
                    continue
                }
                set end [lindex $ends 0]
                set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
                if {$quantity eq "setup"} {
                    set value [expr {$data - [$end target_clk_delay] + [$end margin]}]
                } else {
                    set value [expr {[$end target_clk_delay] - $data + [$end margin]}]
                }
                lappend found ${quantity}_$rf [sta::time_sta_ui $value]
            }
        }
    } else {
        if {[sta::pin_sim_logic_value [sta::get_port_pin [get_ports $name]]] in {0 1}} {
            return [list constant 0]
        }
        foreach rf {rise fall} {
            foreach {quantity side} {max max min min} {
                set value none
                foreach end [find_timing_paths -${rf}_to [get_ports $name] -path_delay $side -group_path_count 20 \
                        -endpoint_path_count 20] {
                    set start [[[$end path] start_path] pin]
                    if {![$start is_top_level_port]} {
                        set value [sta::time_sta_ui [$end data_arrival_time]]
                        break
                    }
                }
                lappend found ${quantity}_$rf $value
            }
        }
    }
    return $found
}

# block
proc block_step {} {
    global corner mode views_dir top check_dir block_file
    file delete $block_file
    set_thread_count [setting THREADS 4]
    read_corner_libraries
    set database [setting CHECK_ODB ""]
    if {$database eq ""} { error "CHECK_ODB is not set: the make target gives the level's path" }
    read_db $database

    # parasitics extracted again rather than read from the view's SPEF
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
        # the timer sees the extracted wires only through a SPEF
        file mkdir $check_dir
        write_spef $check_dir/block_${corner}_$::mode.spef
        read_spef $check_dir/block_${corner}_$::mode.spef
    } elseif {[setting CHECK_ESTIMATE 0]} {
        puts "WARNING liberty check: $database has no routed wires, parasitics ESTIMATED from global routing"
        source $::platform/setRC.tcl
        set_layer_rc -layer M8 -resistance 8.4e-3
        set_layer_rc -layer M9 -resistance 8.9e-3
        estimate_parasitics -global_routing
    } else {
        error "$database has no routed wires (CHECK_ESTIMATE=1 estimates them for development)"
    }
    read_view_constraints

    set lines {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set direction [string tolower [$bterm getIoType]]
        if {$name eq "clk"} {
            continue
        }
        foreach {quantity value} [measure_port $name $direction] {
            lappend lines [list $name $direction $quantity $value]
        }
    }
    file mkdir $check_dir
    set handle [open $block_file.partial w]
    puts $handle [join $lines \n]
    close $handle
    file rename -force $block_file.partial $block_file
    puts "liberty check: [llength $lines] block figures at $corner in $mode mode written to $block_file"
}

# a copy of the model with the values of one timing group moved, to show
# that the check fails
proc shift_arc {source target pin type shift} {
    set input [open $source]
    set output [open $target w]
    set in_pin 0
    set in_group 0
    set shifted 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
            set in_pin [expr {$name eq $pin}]
            set in_group 0
        } elseif {$in_pin && [regexp {timing_type\s*:\s*(\w+)} $line -> found]} {
            set in_group [expr {$found eq $type}]
        } elseif {$in_group && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
            set moved [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $shift}]}]
            set line "$head[join $moved ,]$tail"
            incr shifted
        }
        puts $output $line
    }
    close $input
    close $output
    if {$shifted == 0} {
        error "no $type values of pin $pin in $source"
    }
    puts "liberty check: $type of $pin moved by $shift ps in $target"
}

# models
# the early model is read for the min analysis and the late one for the max
# analysis, as the parent reads them. CHECK_MODEL_CORNER takes the models of
# another corner and CHECK_SHIFT moves one arc in either model or both, to
# show that the check fails.
proc model_step {} {
    global corner mode views_dir top view check_dir block_file limit_ps
    if {![file exists $block_file]} {
        error "no block figures in $block_file"
    }
    set model_corner [string tolower [setting CHECK_MODEL_CORNER $corner]]
    set name ${view}_$model_corner[expr {$mode eq "shift" ? "_shift" : ""}]
    set models [list early $views_dir/${name}_early.lib late $views_dir/${name}_late.lib]
    set shift [setting CHECK_SHIFT ""]
    if {$shift ne ""} {
        lassign $shift pin type amount sides
        if {$sides eq ""} {
            set sides {early late}
        }
        foreach side $sides {
            set model [dict get $models $side]
            set copy $check_dir/[file rootname [file tail $model]]_shifted.lib
            shift_arc $model $copy $pin $type $amount
            dict set models $side $copy
        }
    }

    # block figures
    set handle [open $block_file]
    set block {}
    set directions {}
    while {[gets $handle line] >= 0} {
        if {[catch {llength $line} count] || $count != 4} {
            error "unparsed line in $block_file: $line"
        }
        lassign $line name direction quantity value
        if {$direction ni {input output} || ![regexp {^(setup|hold|max|min)_(rise|fall)$|^constant$} $quantity]
                || ($value ne "none" && ![string is double -strict $value])} {
            error "unparsed line in $block_file: $line"
        }
        dict set block $name $quantity $value
        dict set directions $name $direction
    }
    close $handle
    if {[dict size $directions] == 0} {
        error "$block_file is empty"
    }

    # one-cell top with the block's ports
    set buses {}
    foreach name [dict keys $directions] {
        set base $name
        set index ""
        regexp {^(\w+)\[(\d+)\]$} $name -> base index
        if {![dict exists $buses $base]} {
            dict set buses $base [list [dict get $directions $name] {}]
        }
        if {$index ne ""} {
            dict set buses $base [list [dict get $directions $name] [concat [lindex [dict get $buses $base] 1] $index]]
        }
    }
    dict set buses clk {input {}}
    set declarations {}
    set connections {}
    dict for {base entry} $buses {
        lassign $entry direction indices
        if {[llength $indices] > 0} {
            set msb [tcl::mathfunc::max {*}$indices]
            set lsb [tcl::mathfunc::min {*}$indices]
            lappend declarations "  $direction \[$msb:$lsb\] $base;"
        } else {
            lappend declarations "  $direction $base;"
        }
        lappend connections "    .$base\($base\)"
    }
    set netlist $check_dir/${top}_model_${corner}_$mode.v
    set handle [open $netlist w]
    puts $handle "module ${top}_model ([join [dict keys $buses] {, }]);"
    puts $handle [join $declarations \n]
    puts $handle "  $top model (\n[join $connections ,\n]\n  );"
    puts $handle "endmodule"
    close $handle

    read_corner_libraries
    read_liberty -min [dict get $models early]
    read_liberty -max [dict get $models late]
    read_verilog $netlist
    link_design ${top}_model
    read_view_constraints

    # comparison
    set failures 0
    set worst {}
    puts [format "%-18s %-10s %10s %10s %10s" port quantity "block ps" "model ps" "diff ps"]
    dict for {name quantities} $block {
        set direction [dict get $directions $name]
        set measured [measure_port $name $direction]
        if {[dict exists $quantities constant]} {
            # a port held by the mode's case analysis. a held output cannot
            # be held in the model, which has no logic, so it must be untimed.
            if {[dict exists $measured constant]} {
                set ok 1
                set model_value held
            } else {
                set ok [expr {$direction eq "output" && [lsort -unique [dict values $measured]] eq "none"}]
                set model_value [expr {$ok ? "untimed" : "timed"}]
            }
            puts [format "%-18s %-10s %10s %10s %10s %s" $name constant held $model_value - [expr {$ok ? "" : "FAIL"}]]
            incr failures [expr {!$ok}]
            continue
        }
        foreach quantity [lsort -unique [concat [dict keys $quantities] [dict keys $measured]]] {
            set value [expr {[dict exists $quantities $quantity] ? [dict get $quantities $quantity] : "none"}]
            set model_value [expr {[dict exists $measured $quantity] ? [dict get $measured $quantity] : "none"}]
            if {$value eq "none" || $model_value eq "none"} {
                puts [format "%-18s %-10s %10s %10s %10s FAIL" $name $quantity $value $model_value -]
                incr failures
                continue
            }
            set difference [expr {$model_value - $value}]
            set ok [expr {abs($difference) <= $limit_ps}]
            set kind [lindex [split $quantity _] 0]
            if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
                dict set worst $kind [list $difference "$name $quantity"]
            }
            puts [format "%-18s %-10s %10.2f %10.2f %10.2f %s" $name $quantity $value $model_value \
                $difference [expr {$ok ? "" : "FAIL"}]]
            incr failures [expr {!$ok}]
        }
    }

    set kinds {}
    set overall {0.0 none}
    foreach kind {setup hold max min} {
        if {![dict exists $worst $kind]} {
            lappend kinds "$kind none"
            continue
        }
        lassign [dict get $worst $kind] difference row
        lappend kinds [format "%s %.2f (%s)" $kind $difference $row]
        if {abs($difference) >= abs([lindex $overall 0])} {
            set overall [dict get $worst $kind]
        }
    }
    set result [expr {$failures == 0 ? "PASS" : "FAIL"}]
    puts "worst difference by kind at $corner in $mode mode, ps: [join $kinds {, }]"
    puts [format "%s liberty check at %s in %s mode: %s and %s against the block, worst difference %.2f ps (%s), limit %.1f ps, %d failing" \
        $result $corner $mode [file tail [dict get $models early]] [file tail [dict get $models late]] \
        {*}$overall $limit_ps $failures]
    return $failures
}

# block figures in openroad, the models in sta
if {$corner ni {ss tt ff}} {
    cannot_measure "CHECK_CORNER must be ss, tt or ff"
}
if {$mode ni {func shift}} {
    cannot_measure "CHECK_MODE must be func or shift"
}
if {$step eq "block"} {
    if {[catch block_step message]} {
        cannot_measure $message
    }
    exit 0
} elseif {$step eq "model"} {
    if {[catch model_step failures]} {
        cannot_measure $failures
    }
    exit [expr {$failures > 0}]
}
cannot_measure "CHECK_STEP must be block or model"

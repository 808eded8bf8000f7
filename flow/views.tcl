# one corner a session: with several corners loaded, the fast model would
# take the slow clock-to-output
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set corner [string tolower [setting VIEW_CORNER ""]]
if {$corner ni {ss tt ff}} {
    error "VIEW_CORNER must be ss, tt or ff"
}
set mode [setting VIEW_MODE func]
if {$mode ni {func shift}} {
    error "VIEW_MODE must be func or shift"
}
set database [setting VIEW_ODB ""]
if {$database eq ""} { error "VIEW_ODB is not set: the make target gives the level's path" }
set views_dir [setting VIEWS_DIR ""]
if {$views_dir eq ""} { error "VIEWS_DIR is not set: the make target gives the level's path" }
set top [setting TOP cowbell_sch]
# files are named after the level, which may differ from the cell
set view [setting VIEW_NAME $top]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count [setting THREADS 4]
file mkdir $views_dir

# libraries of the corner
set tag [string toupper $corner]
source $platform/liberty_suppressions.tcl
suppress_message STA 1140
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
# the SRAMs have a single typical view, used at every corner
foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}
read_db $database

# parasitics, extracted in the functional session and shared by the shift one
set spef $views_dir/${view}_$corner.spef
if {$mode eq "shift"} {
    if {![file exists $spef]} {
        error "no $spef, the functional session of $corner writes it"
    }
    read_spef $spef
} else {
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $spef
        # extraction alone leaves the timer without wires, so the SPEF is read back
        read_spef $spef
    } elseif {[setting VIEW_ESTIMATE 0]} {
        # for development on a global-routed database only, never for hand-off
        puts "WARNING views: $database has no routed wires, parasitics ESTIMATED from global routing"
        source $platform/setRC.tcl
        set_layer_rc -layer M8 -resistance 8.4e-3
        set_layer_rc -layer M9 -resistance 8.9e-3
        estimate_parasitics -global_routing -spef_file $spef
    } else {
        error "$database has no routed wires (VIEW_ESTIMATE=1 estimates them for development)"
    }
}

# constraints of the mode, inputs undriven and outputs unloaded
# write_timing_model leaves drivers and loads to the parent. neither can be
# cleared once the SDC has set it (set_drive 0 leaves the driving cell in
# force, and a removed load stays in the reduced parasitics), so both
# commands are skipped while the SDC is read.
set ::clock_tree_built 1
foreach command {set_driving_cell set_load} {
    rename $command sdc_$command
    proc $command {args} {}
}
read_sdc [setting [string toupper SDC_$mode] constraints/cowbell_sch_$mode.sdc]
foreach command {set_driving_cell set_load} {
    rename $command {}
    rename sdc_$command $command
}

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
# shift mode every register behind a gate would go untimed. the gates' SE
# pins are held at 0 instead, which times the same open gate.
if {$mode eq "shift"} {
    set gate_enables [get_pins -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
    if {[llength $gate_enables] == 0} {
        error "no clock gate SE pins in $database"
    }
    set_case_analysis 0 $gate_enables
}

set name ${view}_$corner[expr {$mode eq "shift" ? "_shift" : ""}]
set raw $views_dir/$name.raw.lib
write_timing_model -library_name $name -cell_name $top $raw

# clock-to-output, late and early
# write_timing_model writes the late (max) clock-to-output only. the early
# arrival at each output is smaller on the same path, because the timer
# takes the low end of the cells' pin capacitance ranges there, so the early
# model moves each clock-to-output table by the early minus late arrival.
# derates stay with the parent, as in write_timing_model.
unset_timing_derate
proc register_arrival {port rf side} {
    foreach end [find_timing_paths -${rf}_to $port -path_delay $side -group_path_count 20 \
            -endpoint_path_count 20] {
        if {![[[[$end path] start_path] pin] is_top_level_port]} {
            return [sta::time_sta_ui [$end data_arrival_time]]
        }
    }
    return ""
}

set moves {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set port [get_ports [$bterm getName]]
    foreach rf {rise fall} {
        set late [register_arrival $port $rf max]
        set early [register_arrival $port $rf min]
        if {$late eq "" && $early eq ""} {
            continue
        }
        if {$late eq "" || $early eq ""} {
            error "[$bterm getName] $rf has a late arrival of '$late' and an early one of '$early'"
        }
        dict set moves [$bterm getName] $rf [expr {$early - $late}]
    }
}

proc write_model {raw target library comment moves} {
    set input [open $raw]
    set output [open $target.partial w]
    set pin ""
    set clocked 0
    set table ""
    set moved 0
    while {[gets $input line] >= 0} {
        if {[regexp {^library\s*\(} $line]} {
            set line "library ($library) \{"
        } elseif {[regexp {^(\s*comment\s*:\s*)"} $line -> head]} {
            set line "$head\"$comment\";"
        } elseif {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
            set clocked 0
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set clocked 0
        } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
            set clocked [expr {$type eq "rising_edge"}]
        } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> found]} {
            set table $found
        } elseif {$clocked && $table in {cell_rise cell_fall} && [dict size $moves] > 0
                && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
            set rf [expr {$table eq "cell_rise" ? "rise" : "fall"}]
            if {![dict exists $moves $pin $rf]} {
                error "$raw: clock-to-output $rf of $pin has no early arrival"
            }
            set shift [dict get $moves $pin $rf]
            set line "$head[join [lmap value [split $numbers ,] {format %.5f [expr {$value + $shift}]}] ,]$tail"
            incr moved
        }
        puts $output $line
    }
    close $input
    close $output
    file rename -force $target.partial $target
    return $moved
}

set source "written by flow/views.tcl from [file tail $database], $mode mode, $tag"
write_model $raw $views_dir/${name}_late.lib ${name}_late "$source, late (max) analysis" {}
set moved [write_model $raw $views_dir/${name}_early.lib ${name}_early \
    "$source, early (min) analysis, clock-to-output moved to the early arrival" $moves]
set measured 0
set widest 0.0
dict for {port entry} $moves {
    dict for {rf shift} $entry {
        incr measured
        set widest [expr {max($widest, -$shift)}]
    }
}
if {$moved != $measured} {
    error "$moved clock-to-output tables moved in the early model, $measured early arrivals measured"
}
file delete $raw
puts [format "views: %s_late.lib and %s_early.lib written, %d clock-to-output tables moved, early up to %.2f ps before late" \
    $name $name $moved $widest]

# one corner a session, so that no view of another corner mixes into the arrivals
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set corner [string toupper [setting CLOCK_CORNER ""]]
set database [setting CLOCK_ODB ""]
if {$database eq ""} { error "CLOCK_ODB is not set: the make target gives the level's path" }
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set lib_dir $platform/lib/NLDM

# limits
set limits [dict create \
    insertion [setting CLOCK_INSERTION_LIMIT_PS 350] \
    skew [setting CLOCK_SKEW_LIMIT_PS 80] \
    slvt [setting SLVT_LIMIT_PCT 35]]

set failures 0
proc result {name value unit limit} {
    set ok [expr {$value <= $limit}]
    if {!$ok} {
        incr ::failures
    }
    puts [format "%-4s %-34s %9.2f %-4s limit %7.2f %s" [expr {$ok ? "PASS" : "FAIL"}] $name $value $unit $limit $unit]
}

proc cannot_measure {message} {
    puts "FAIL cannot measure: $message"
    exit 2
}

proc measure {} {
    global corner database platform lib_dir limits
    if {$corner ni {SS FF}} {
        error "CLOCK_CORNER must be ss or ff"
    }
    set_thread_count [setting THREADS 4]

    # views of the one corner
    source $platform/liberty_suppressions.tcl
    foreach vt {LVT SLVT} {
        read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_64x64} {
        read_liberty $lib_dir/$macro.lib
    }
    read_db $database
    set block [ord::get_db_block]

    # parasitics, extracted once routed
    source $platform/setRC.tcl
    set routed 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" || [$net getSigType] eq "SIGNAL"} {
            if {[$net getWire] ne "NULL"} {
                set routed 1
                break
            }
        }
    }
    if {$routed} {
        # the timer sees the extracted wires only through a SPEF
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        set spef [file join [setting TMPDIR /tmp] clock_report_[pid].spef]
        write_spef $spef
        read_spef $spef
        file delete $spef
    } else {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    set ::clock_tree_built 1
    read_sdc [setting SDC_FUNC constraints/cowbell_sch_func.sdc]
    if {![get_property [get_clocks clk] is_propagated]} {
        error "clk is not propagated"
    }

    # arrivals of the rising edge at every clock pin that the tree reaches
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [[$inst getMaster] getName]
        }
    }
    set latest -1e9
    set register_latest -1e9
    set register_earliest 1e9
    set registers 0
    set macro_pins 0
    set tied 0
    set unclocked {}
    foreach pin [all_registers -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            # spare flops have their clock pin tied off
            set driver ""
            foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [[$iterm getInst] getMaster]
                }
            }
            if {$driver ne "" && [string match TIE* [$driver getName]]} {
                incr tied
            } else {
                lappend unclocked [get_full_name $pin]
            }
            continue
        }
        set latest [expr {max($latest, $arrival)}]
        if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} {
            incr macro_pins
        } else {
            set register_latest [expr {max($register_latest, $arrival)}]
            set register_earliest [expr {min($register_earliest, $arrival)}]
            incr registers
        }
    }
    if {$registers == 0 || $macro_pins == 0} {
        error "no clock arrival at $registers register and $macro_pins macro clock pins"
    }

    # threshold voltage of the logic cells, without taps and filler
    set lvt 0
    set slvt 0
    set slvt_classes [dict create "clock network" 0 "hold buffers" 0 logic 0]
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
            continue
        }
        if {[string match *_ASAP7_75t_SL $name]} {
            incr slvt
            set class logic
            if {[string match hold* [$inst getName]]} {
                set class "hold buffers"
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                    set class "clock network"
                }
            }
            dict incr slvt_classes $class
        } elseif {[string match *_ASAP7_75t_L $name]} {
            incr lvt
        }
    }
    if {$lvt + $slvt == 0} {
        error "no standard cells"
    }

    puts "clock report: $database at $corner, [expr {$routed ? {extracted} : {estimated}}] parasitics"
    puts "clock pins: $registers registers, $macro_pins macro pins, $tied tied spares"
    result "clock pins without a clock" [llength $unclocked] pins 0
    foreach pin [lrange $unclocked 0 4] {
        puts "     $pin"
    }
    result "insertion delay, $corner" $latest ps [dict get $limits insertion]
    result "skew at registers, $corner" [expr {$register_latest - $register_earliest}] ps [dict get $limits skew]
    result "SLVT share ($slvt of [expr {$lvt + $slvt}] cells)" [expr {100.0 * $slvt / ($lvt + $slvt)}] % [dict get $limits slvt]
    puts "SLVT cells by class: [join [lmap {class count} $slvt_classes {format {%s %d} $class $count}] {, }]"
}

if {[catch measure message]} {
    cannot_measure $message
}
if {$failures > 0} {
    exit 1
}
exit 0

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set corner [string tolower [setting ABUT_CORNER ""]]
set top [setting TOP cowbell_sch]
# model files are named after the level, which may differ from the cell
set view [setting VIEW_NAME $top]
set views_dir [setting VIEWS_DIR ""]
if {$views_dir eq ""} { error "VIEWS_DIR is not set: the make target gives the level's path" }
set check_dir [setting ABUT_DIR ""]
if {$check_dir eq ""} { error "ABUT_DIR is not set: the make target gives the level's path" }
set period [setting CLOCK_PERIOD_PS 1017.2]
set stream_bits 65

proc cannot_measure {message} {
    puts "FAIL abutment check: cannot measure: $message"
    exit 2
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
    puts "abutment check: $type of $pin moved by $shift ps in $target"
}

# worst slack over the stream paths, and how many stream inputs have one
proc stream_slack {side} {
    set ends [find_timing_paths -from [get_pins west/clk] -through [get_pins {west/east_valid west/east_data[*]}] \
        -to [get_pins {east/west_valid east/west_data[*]}] -path_delay $side \
        -group_path_count 1000 -endpoint_path_count 1]
    set endpoints {}
    set worst ""
    foreach end $ends {
        dict set endpoints [get_full_name [$end pin]] 1
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [list $worst [dict size $endpoints]]
}

proc check {} {
    global corner top view views_dir check_dir period stream_bits
    if {$corner ni {ss tt ff}} {
        error "ABUT_CORNER must be ss, tt or ff"
    }
    file mkdir $check_dir
    set models [list early $views_dir/${view}_${corner}_early.lib late $views_dir/${view}_${corner}_late.lib]
    set shift [setting ABUT_SHIFT ""]
    if {$shift ne ""} {
        lassign $shift pin type amount
        dict for {side model} $models {
            set copy $check_dir/[file rootname [file tail $model]]_shifted.lib
            shift_arc $model $copy $pin $type $amount
            dict set models $side $copy
        }
    }

    # two instances, the west one's east edge into the east one's west edge
    set netlist $check_dir/${top}_pair.v
    set handle [open $netlist w]
    puts $handle "module ${top}_pair (clk);
  input clk;
  wire stream_valid;
  wire \[63:0\] stream_data;
  $top west (.clk(clk), .east_valid(stream_valid), .east_data(stream_data));
  $top east (.clk(clk), .west_valid(stream_valid), .west_data(stream_data));
endmodule"
    close $handle
    # early model for the min analysis, late model for the max analysis
    read_liberty -min [dict get $models early]
    read_liberty -max [dict get $models late]
    read_verilog $netlist
    link_design ${top}_pair

    # clock
    # both instances take clk at the same time: the SoC tree's skew between
    # abutted instances is not known here and must fit in the slacks below.
    # the clock has no tree at this level but is propagated, because as an
    # ideal clock it would take each model's clock tree delay off its arcs.
    create_clock -name clk -period $period [get_ports clk]
    set_propagated_clock [get_clocks clk]
    set_clock_uncertainty -setup 30 [get_clocks clk]
    set_clock_uncertainty -hold 10 [get_clocks clk]

    # derates
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -late -cell_delay 1.05
    set_timing_derate -early -net_delay 0.95
    set_timing_derate -late -net_delay 1.05

    lassign [stream_slack max] setup setup_paths
    lassign [stream_slack min] hold hold_paths
    report_checks -from [get_pins west/clk] -to [get_pins {east/west_valid east/west_data[*]}] -path_delay min_max \
        -digits 2

    set failures 0
    foreach {name slack paths} [list setup $setup $setup_paths hold $hold $hold_paths] {
        if {$paths != $stream_bits || $slack eq ""} {
            set ok 0
            puts [format "FAIL %-6s %s: %d of %d stream inputs have a path" $name $corner $paths $stream_bits]
        } else {
            set ok [expr {$slack >= 0}]
            puts [format "%s %-6s %s: worst slack %8.2f ps over %d stream paths" [expr {$ok ? "PASS" : "FAIL"}] \
                $name $corner $slack $paths]
        }
        if {!$ok} {
            incr failures
        }
    }
    puts "[expr {$failures ? {FAIL} : {PASS}}] abutment check at $corner with [file tail [dict get $models early]]\
        and [file tail [dict get $models late]]"
    return $failures
}

if {[catch check failures]} {
    cannot_measure $failures
}
exit [expr {$failures > 0}]

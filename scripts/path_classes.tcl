source flow/setup.tcl
source flow/report.tcl
set ::clock_tree_built 1
read_stage 6_final

# the final stage's own extraction, read for each corner
foreach scene {ss ff} {
    read_spef -corner $scene $flow_dir/6_final.spef
}

set report $flow_dir/6_final_classes.rpt
set handle [open $report w]
puts $handle "worst setup path by class at SS, extracted parasitics: class, slack (ps), start -> end"
foreach line [class_summary 5000] {
    puts $handle $line
}
close $handle
set handle [open $report]
puts [read $handle]
close $handle

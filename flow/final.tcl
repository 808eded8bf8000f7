source flow/setup.tcl
source flow/report.tcl
source flow/summary.tcl
set ::clock_tree_built 1
read_stage 6_3_hold

# filler
# decap cells are left out, because added after routing they can break
# spacing to the wires. the SLVT cells from repair need SLVT fillers.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
check_placement -verbose
global_connect

# views, written ahead of extraction, which drops the router's patches
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $flow_dir/6_final.v
write_sdc -no_timestamp $flow_dir/6_final.sdc

# extracted parasitics, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
foreach scene {ss ff} {
    read_spef -corner $scene $flow_dir/6_final.spef
}

# reports
report_tree_stage 6_final
set drc_count 0
set handle [open $flow_dir/6_3_hold_drc.rpt]
while {[gets $handle line] >= 0} {
    if {[string match "violation type*" $line]} {
        incr drc_count
    }
}
close $handle
set handle [open $flow_dir/6_final_summary.rpt a]
puts $handle ""
puts $handle [format "%-28s %8d" "router violations" $drc_count]
# the cell and utilisation lines above count the fillers too
set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        incr fillers
    }
}
puts $handle [format "%-28s %8d" "filler cells" $fillers]
close $handle

save_image -width 1600 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    $flow_dir/6_final.png

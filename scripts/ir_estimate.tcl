source flow/setup.tcl
read_stage $::env(IR_STAGE)
set output_dir $::env(IR_DIR)
file mkdir $output_dir

# the kit gives M8 and M9 no sheet resistance, so they take M7's
set tech [ord::get_db_tech]
set m7_resistance [[$tech findLayer M7] getResistance]
foreach layer {M8 M9} {
    [$tech findLayer $layer] setResistance $m7_resistance
}

# activity and the assumed SRAM power
# a design-stage estimate only: data nets toggle at 0.1 a cycle, the clock
# at two edges, and each SRAM draws the figure that the specification assumes
set_power_activity -input -activity 0.1
set sram_mw {fakeram_256x128 1.5 fakeram7_128x64 0.8 fakeregfile_64x64 0.8}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $sram_mw $master]} {
        psm::set_inst_power $inst [sta::cmd_scene] [expr {[dict get $sram_mw $master] * 1e-3}]
    }
}
report_power -corner ss

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner ss -voltage_file $output_dir/$net.voltage.csv
}

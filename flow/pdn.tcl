source flow/setup.tcl
read_stage 2_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] xMax] / double($dbu)}]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M9 straps come in VDD and VSS pairs, 1.2 um apart, at a pitch that divides
# the leg width, so that both notch edges and both die edges fall midway
# between two pairs. every leg foot beside the notch then has a strap of each
# net within 4 um. the pair at the centre of the die sits beside the transpose
# buffer, whose M4 pins both nets cross.
set strap_width 0.6
set strap_gap 1.2
set leg_width [expr {$width / 4}]
set strap_pitch [expr {$leg_width / round($leg_width / 5.6)}]
set strap_offset [expr {$strap_pitch / 2 - $strap_gap / 2 - $strap_width / 2}]

# rails and M9
# stacks from M2 to M9 use a wide cut pitch, since pdngen's default arrays
# break the V6 and V8 spacing rules. four columns keep every pad that a stack
# leaves on M3 to M8 at an allowed width (five made the M5 pads 480 nm, an
# even multiple of the 24 nm minimum, against M5.W.3).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_gap \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 4

# macros, stacked from their M4 supply pins up to M9
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells {fakeram_256x128 fakeram7_128x64 fakeregfile_64x64} \
    -orient {R0 MX MY R180} -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch {0.114 0.114} -max_columns 4
pdngen

# M8 mesh
# an M8 strap runs along the rails below it and would cut the other supply's
# stacks on every rail it covers. each strap is therefore narrow and centred on
# a rail of its own net (VSS on even row boundaries, VDD on odd), and the mesh
# is built as a second grid around the finished stacks.
set mesh_width 0.24
set mesh_pitch [expr {42 * $row_height}]
set mesh_spacing [expr {21 * $row_height - $mesh_width}]
set mesh_offset [expr {9 * $row_height - $mesh_width / 2}]
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name mesh -voltage_domains CORE -pins M9
add_pdn_stripe -grid mesh -layer M8 -width $mesh_width -spacing $mesh_spacing \
    -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid mesh -layer M9 -width $strap_width -spacing $strap_gap \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch {0.114 0.114}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $flow_dir/3_pdn.odb

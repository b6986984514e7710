source [file join [file dirname [info script]] setup.tcl]

set_thread_count $threads
read_db $build_dir/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD-CELL GRID
# Sized for a static drop under 3% per rail with 3.5 mW in each SRAM, fed from 10 um bumps on a 50 um
# pitch: M5 and M6 as in the kit's grid, M7 at 0.544 um on a 6.48 um pitch, and M8 and M9 at 1.6 um on
# an 8.64 um pitch, closer than a bump is wide, so that every bump lands on straps of both nets. Fed at
# the bumps of the interface note, run 022's final database drops 1.43% on VDD and 1.70% on VSS at
# sign-off. The block's supply pins are the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 6.48 -offset 3.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 8.64 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 8.64 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between M6 and M7 and between M8 and M9 break the cut spacing of the kit's rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The SRAM supply pins run across the macro on M4, so M5 straps over each macro join them to the M6 straps.
define_pdn_grid -name sram -macro -cells $macro_master -halo [lrepeat 4 $macro_row_halo] \
    -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $report_dir/pdn_$net.rpt
}

write_db $build_dir/pdn.odb

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend.tcl]

set_thread_count $threads
read_kit_libs $repair_vts SS
read_db $build_dir/eco.odb
set block [ord::get_db_block]

# FILL
# Every free site gets a decap or filler cell. None has a signal pin, so the routing stays as it is.
# Each flavour needs fill of its own implant, so a gap between SLVT cells takes SLVT fill.
set fill_cells {}
foreach flavour {L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
global_connect
check_placement

# OUTPUT PORT NETS
# A net that carries its output port's name with a bus index is written to SPEF unescaped, and its inner
# nodes (m_axis_tdata[7]:44) are then read back as pins that do not exist, which leaves the net without
# parasitics. Such nets take a name of their own. Input port nets keep theirs, since the netlist writer
# joins an input port to a net of another name by no assignment.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$bterm getIoType] eq "OUTPUT" && [$net getName] eq [$bterm getName]
            && [string match {*\[*} [$net getName]]} {
        $net rename port_[string map {[ _ ] {}} [$bterm getName]]
    }
}

# VIEWS
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_power.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend.tcl]

# A known-bad copy of a database, measured at once: one dsp_clk flop clocked straight from the clock port.
set source_db [expr {[info exists ::env(SPOIL_DB)] ? $::env(SPOIL_DB) : "$build_dir/final.odb"}]
set spoiled_db [expr {[info exists ::env(SPOIL_OUT)] ? [file normalize $::env(SPOIL_OUT)] : "$build_dir/spoiled_targets.odb"}]
read_kit_libs $repair_vts SS
read_db $source_db
read_sdc $root_dir/constraints/func.sdc
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# VICTIM
set root [[$block findBTerm dsp_clk] getNet]
set victim ""
foreach pin [all_registers -clock_pins -edge_triggered] {
    set clocks [get_property $pin clocks]
    set name [get_full_name [$pin instance]]
    if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq "dsp_clk" && $name ne $divider_instance &&
        [[[$pin instance] liberty_cell] name] ne $macro_master && ($victim eq "" || [string compare $name $victim] < 0)} {
        set victim $name
    }
}
set inst [$block findInst $victim]
puts "victim $victim"

# CLOCK PIN ON THE ROOT
set iterm [$inst findITerm CLK]
puts "moving $victim/CLK from [[$iterm getNet] getName] to [$root getName]"
$iterm disconnect
$iterm connect $root

file mkdir [file dirname $spoiled_db]
write_db $spoiled_db

# MEASUREMENT
# The copy is caught when the measurement exits non-zero and fails the figures that were spoiled.
set ::env(MEASURE_DB) $spoiled_db
set ::env(MEASURE_REPORT) [file rootname $spoiled_db].txt
set status [catch {exec [info nameofexecutable] -no_init -no_splash -threads 2 -exit $flow_dir/measure_targets.tcl 2>@1} output]
foreach line [split $output "\n"] {
    puts $line
}
set code [expr {$status && [lindex $::errorCode 0] eq "CHILDSTATUS" ? [lindex $::errorCode 2] : $status}]
puts "the measurement exited $code on $spoiled_db"
if {$code == 0 || ![regexp -line {^skew_dsp_clk +\S+ +\S+ +\S+ FAIL$} $output]} {
    puts "SPOILED DATABASE NOT CAUGHT"
    exit 1
}
puts "SPOILED DATABASE CAUGHT"

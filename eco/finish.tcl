source [file join [file dirname [info script]] .. flow setup.tcl]

# A fresh database from the patched DEF with the changed nets' wiring spliced in. DEF keeps no
# dont_touch, so the marks of the base are set again from the edit session's list.
set eco_dir [file normalize $::env(ECO_DIR)]
set_thread_count $threads
read_kit_lefs
read_def $eco_dir/spliced.def
set block [ord::get_db_block]

set stream [open $eco_dir/dont_touch.txt]
foreach line [split [read $stream] "\n"] {
    if {$line eq ""} continue
    set name [string range $line [expr {[string first " " $line] + 1}] end]
    set object [expr {[string match "inst *" $line] ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} {
        error "dont_touch object $line not in the ECO's database"
    }
    $object setDoNotTouch 1
}
close $stream

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v

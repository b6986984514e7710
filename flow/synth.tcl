yosys -import
source [file join [file dirname [info script]] setup.tcl]

# LIBRARIES
set libs [kit_libs $main_vt SS]
foreach lib [concat $libs [list $macro_lib]] {
    read_liberty -lib $lib
}

# ELABORATION
# The elaboration is flat, and each register's driver is named after the register. The count by module
# keeps the hierarchy and writes no netlist.
set by_module [expr {[info exists ::env(SYNTH_MODULES)] && $::env(SYNTH_MODULES)}]
set options {}
set flatten -flatten
if {$by_module} {
    lappend options --keep-hierarchy
    set flatten {}
}
if {[info exists ::env(N_ENGINES)] && $::env(N_ENGINES) ne ""} {
    lappend options -G N_ENGINES=$::env(N_ENGINES)
}
read_slang --top $design {*}$options {*}$::env(RTL_FILES)
hierarchy -check -top $design
chformal -remove

# REGISTER NAMES
# Marking the register's own wire makes it win over port aliases, so that the flip-flops keep the RTL names.
# A driver of part of a register carries the part's range after the name.
foreach cell [split [string trim [tee -q -s result.string select -list t:\$*dff*]] "\n"] {
    set name [lindex [split $cell /] end]
    if {[string match {$driver$*} $name]} {
        regsub {\[[0-9:]+\]$} [string range $name 8 end] {} register
        set wire [string map {\[ \\[ \] \\] * \\* ? \\?} $register]
        yosys setattr -set register_name 1 w:$wire
    }
}

# GENERIC SYNTHESIS
# No adder or multiplier macros: ABC maps the arithmetic for delay, which the slow corner needs.
synth -top $design {*}$flatten -noabc
opt_clean -purge
splitnets
yosys rename -wire -move-to-cell t:\$_*DFF* t:\$_*SR*

# FLIP-FLOPS
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lindex $libs end] {*}$dont_use_args
opt

# LOGIC MAPPING
setundef -zero
set constraints $build_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell [lindex $buffer_cell 0]"
puts $file "set_load 3.9"
close $file
set liberty_args {}
foreach lib $libs {
    lappend liberty_args -liberty $lib
}
abc -D $synth_period -constr $constraints {*}$liberty_args {*}$dont_use_args \
    -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

if {$by_module} {
    tee -o $report_dir/synth_modules.txt stat {*}$liberty_args -liberty $macro_lib
    exit
}

# CLEAN-UP
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell
check -assert -mapped

# ASYNCHRONOUS CLEARS
set async_flops [lsort [split [string trim [tee -q -s result.string select -list t:DFFASRHQN*]] "\n"]]
set stray {}
foreach name $async_flops {
    set name [string map {\\ {}} [lindex [split $name /] end]]
    set known 0
    foreach pattern $async_flop_patterns {
        set known [expr {$known || [string match $pattern $name]}]
    }
    if {!$known} {
        lappend stray $name
    }
}
if {[llength $stray]} {
    error "asynchronous-clear flops outside the reset synchronizers: [lrange $stray 0 9]"
}

# REPORTS
tee -o $report_dir/synth_stat.txt stat {*}$liberty_args -liberty $macro_lib
tee -o $report_dir/synth_check.txt check
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v

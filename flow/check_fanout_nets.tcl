source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend.tcl]

set db_file [expr {[info exists ::env(FANOUT_DB)] ? $::env(FANOUT_DB) : "$build_dir/final.odb"}]
set spef_file [expr {[info exists ::env(FANOUT_SPEF)] ? $::env(FANOUT_SPEF) : "$build_dir/final.spef"}]
set corners {SS FF}
set suffix [expr {[info exists ::env(FANOUT_SPOIL)] ? "_spoiled" : ""}]

# CORNERS
# Each corner is measured in a session of its own, and this session only gathers their reports.
if {![info exists ::env(FANOUT_CORNER)]} {
    set lines {}
    set failed {}
    foreach corner $corners {
        set part $report_dir/fanout_nets_[string tolower $corner]$suffix.txt
        file delete $part
        set log $build_dir/logs/check_fanout_nets_[string tolower $corner]$suffix.log
        file mkdir [file dirname $log]
        if {[catch {exec env FANOUT_CORNER=$corner [info nameofexecutable] -no_init -no_splash -threads $threads \
                -log $log -exit [file normalize [info script]] >@ stdout 2>@ stderr} message]} {
            lappend failed "$corner session: [lindex [split $message \n] 0]"
        }
        if {![file exists $part]} {
            lappend failed "$corner: no report"
            continue
        }
        set file [open $part]
        set text [string trimright [read $file]]
        close $file
        set last [lindex [split $text \n] end]
        if {$last ne "$corner PASS"} {
            lappend failed "$corner: $last"
        }
        lappend lines $text ""
    }
    set file [open $report_dir/fanout_nets$suffix.txt w]
    puts $file [join $lines \n]
    if {[llength $failed] == 0} {
        puts $file "FANOUT NETS PASS"
    } else {
        puts $file "FANOUT NETS FAIL ([join $failed {; }])"
    }
    close $file
    puts [exec cat $report_dir/fanout_nets$suffix.txt]
    if {[llength $failed] > 0} {
        error "fanout nets: [join $failed {; }]"
    }
    exit
}

set corner $::env(FANOUT_CORNER)
set ::clock_tree_built 1
set_thread_count $threads
read_kit_libs $repair_vts $corner
read_db $db_file
set block [ord::get_db_block]

# A bad tree for the check to catch: the tree buffer with the most loads is removed, and its loads are
# left undriven.
if {[info exists ::env(FANOUT_SPOIL)]} {
    set spoiled ""
    set most 0
    foreach inst [$block getInsts] {
        if {[string match scan_en_tree_* [$inst getName]]} {
            set loads [llength [[[$inst findITerm Y] getNet] getITerms]]
            if {$loads > $most} {
                set most $loads
                set spoiled $inst
            }
        }
    }
    puts "removed [$spoiled getName] from its tree"
    [[$spoiled findITerm Y] getNet] setDoNotTouch 0
    [[$spoiled findITerm A] getNet] setDoNotTouch 0
    odb::dbInst_destroy $spoiled
}

read_spef $spef_file
read_sdc $root_dir/constraints/func.sdc
set_propagated_clock [all_clocks]

# The checks skip pins held by case analysis, so the mode pins are freed to measure their own trees.
unset_case_analysis [get_ports {scan_en test_mode}]

# NETS
proc load_count {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc origin {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [expr {[llength [$net getBTerms]] > 0 ? "port [[lindex [$net getBTerms] 0] getName]" : "none"}]
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
    return "buffer loop"
}

set designed {}
set others {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[string match scan_en_net_* [$net getName]] || [$net getName] eq $scan_enable_port} {
        lappend designed $net
        continue
    }
    if {[load_count $net] <= $fanout_check_loads} {
        continue
    }
    set clock 0
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        if {[get_property $pin is_clock]} {
            set clock 1
            break
        }
    }
    if {!$clock} {
        lappend others $net
    }
}

# SLEWS
set problems {}
set rows {}
set over 0
foreach {kind nets} [list tree $designed other $others] {
    foreach net $nets {
        set name [$net getName]
        set sta_net [get_nets $name]
        foreach pin [get_pins -of_objects $sta_net] {
            if {[get_property $pin direction] eq "input" && [get_property $pin slew_max] <= 0.0} {
                lappend problems "$name: no slew at [get_full_name $pin]"
            }
        }
        # A net missing from the SPEF would be timed without its wire.
        sta::redirect_string_begin
        report_net $name
        set text [sta::redirect_string_end]
        if {![regexp {Wire capacitance: ([0-9.]+)} $text -> wire] || $wire <= 0.0} {
            lappend problems "$name: no wire parasitics"
        }

        sta::redirect_string_begin
        report_check_types -max_slew -net $sta_net -max_count 1 -no_line_splits
        set text [sta::redirect_string_end]
        set found 0
        foreach line [split $text \n] {
            if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)$} $line -> pin limit slew slack]} {
                set found 1
                if {$slack < 0} {
                    incr over
                }
                lappend rows [format "%-5s %-40s %6d %8.1f %8.1f %8.1f  %s  %s" $kind $name [load_count $net] $slew \
                    $limit $slack $pin [expr {$kind eq "tree" ? "" : "from [origin $net]"}]]
            } elseif {$line ne "" && ![regexp {^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+)$} $line]} {
                lappend problems "$name: unparsed line '$line'"
            }
        }
        if {!$found} {
            lappend problems "$name: no slew check reported"
        }
    }
}
if {[llength [lsearch -all -glob [lmap net $designed {$net getName}] scan_en_net_*]] == 0} {
    lappend problems "no scan_en tree nets in $db_file"
}

set file [open $report_dir/fanout_nets_[string tolower $corner]$suffix.txt w]
puts $file "$corner, func constraints with scan_en and test_mode free, [file tail $spef_file]"
puts $file "[llength $designed] tree nets, [llength $others] other nets above $fanout_check_loads loads"
puts $file [format "%-5s %-40s %6s %8s %8s %8s  %s" kind net loads slew limit slack "worst pin"]
puts $file [join $rows \n]
foreach problem $problems {
    puts $file "cannot measure $problem"
}
if {$over == 0 && [llength $problems] == 0} {
    puts $file "$corner PASS"
} else {
    puts $file "$corner FAIL: $over nets over their limit, [llength $problems] not measured"
}
close $file

source [file join [file dirname [info script]] setup.tcl]

set mode $::env(MODE)
set_thread_count $threads
read_kit_libs $repair_vts SS
read_db $build_dir/global.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
}

# NAMES THAT MATCH NOTHING
# Every object query of the constraints must find something, so an empty one stops the read.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ${command}_unchecked
    proc $command {args} [string map [list COMMAND $command] {
        set found [COMMAND_unchecked {*}$args]
        if {![llength $found]} {
            error "COMMAND $args matches nothing"
        }
        return $found
    }]
}
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$root_dir/constraints/$mode.sdc"}]
if {[catch {read_sdc $sdc} message]} {
    fail "$sdc: $message"
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename ${command}_unchecked $command
}
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# UNCONSTRAINED ENDPOINTS
# Clock source ports and endpoints that a set_max_delay bounds are timed. OpenSTA passes no edge through
# a clock gate whose SE is held at 1, so in shift scan_en is freed here to reach the gated registers,
# with an arrival on scan_clk for its own loads.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_input_delay 0 -clock scan_clk [get_ports scan_en]
}
set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
    }
}
check_setup -verbose -unconstrained_endpoints > $report_dir/ci_check_setup_$mode.txt
set stream [open $report_dir/ci_check_setup_$mode.txt]
set lines [split [read $stream] "\n"]
close $stream
set unconstrained 0
foreach line $lines {
    if {![string match "  *" $line]} {
        continue
    }
    set name [string trim $line]
    if {$name in $sources} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] && [get_property $pin slack_max] < 1e29} {
        continue
    }
    incr unconstrained
    if {$unconstrained <= 20} {
        fail "unconstrained endpoint $name"
    }
}
if {$unconstrained > 20} {
    fail "[expr {$unconstrained - 20}] more unconstrained endpoints"
}
puts "unconstrained endpoints: $unconstrained"

if {$mode eq "func"} {
    # MACROS
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros [sorted_macros]
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isFixed]} {
            fail "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "$name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            fail "$name is off the manufacturing grid"
        }
        if {[$inst getOrient] ni {R0 MY}} {
            fail "$name is [$inst getOrient]: its pins are on a vertical M4 edge"
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set a [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
            }
        }
    }

    # SUPPLIES
    set floating 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || ![[$iterm getNet] isSpecial])} {
                incr floating
                if {$floating <= 20} {
                    fail "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
                }
            }
        }
    }
    # Cells after global placement sit off their rows, so the grid is checked without them.
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net -floorplanning -error_file $report_dir/ci_grid_$net.rpt} message]} {
            fail "supply grid $net: $message"
        }
    }
}

set file [open $report_dir/ci_checks_$mode.txt w]
foreach line $failures {
    puts $file "FAIL $line"
}
puts $file [expr {[llength $failures] ? "CI CHECKS FAILED ($mode)" : "CI CHECKS PASSED ($mode)"}]
close $file
puts [exec cat $report_dir/ci_checks_$mode.txt]
if {[llength $failures]} {
    exit 1
}

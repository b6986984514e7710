source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend.tcl]

set final_db [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "$build_dir/final.odb"}]
set hold_list [expr {[info exists ::env(HOLD_CELLS)] ? $::env(HOLD_CELLS) : "$report_dir/hold_cells.txt"}]
set report $report_dir/hold_classes.txt
file delete $report

set_thread_count $threads
read_kit_libs $repair_vts FF
read_db $final_db
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# HOLD CELL LISTS
# The stage lists beside the combined one give the stage columns, and together they must hold
# exactly the cells of the combined list. A later repair may remove a hold cell of an earlier stage:
# such a cell is counted as removed, and must then be missing from the database too.
proc read_names {path} {
    set file [open $path]
    set names {}
    foreach line [split [read $file] "\n"] {
        set name [string trim $line]
        if {$name ne ""} {
            lappend names $name
        }
    }
    close $file
    return $names
}

set problems {}
set cells [read_names $hold_list]
set stage_of {}
foreach name $cells {
    if {[dict exists $stage_of $name]} {
        lappend problems "$name listed twice"
    }
    if {[string match spare_* $name]} {
        lappend problems "$name is a spare cell"
    }
    dict set stage_of $name ""
}

set stages {}
set removed {}
foreach path [lsort [glob -nocomplain [file join [file dirname $hold_list] hold_cells_*.txt]]] {
    set stage [string range [file rootname [file tail $path]] [string length hold_cells_] end]
    lappend stages $stage
    foreach name [read_names $path] {
        if {![dict exists $stage_of $name] && [$block findInst $name] eq "NULL"} {
            dict incr removed $stage
        } elseif {![dict exists $stage_of $name]} {
            lappend problems "$name of the $stage list is missing from [file tail $hold_list]"
        } elseif {[dict get $stage_of $name] ne ""} {
            lappend problems "$name is in both the [dict get $stage_of $name] and the $stage list"
        } else {
            dict set stage_of $name $stage
        }
    }
}
if {[llength $stages]} {
    dict for {name stage} $stage_of {
        if {$stage eq ""} {
            lappend problems "$name is in no stage list"
        }
    }
}

# SESSION LISTS
# Each repair session (a mode and corner of a stage) lists the hold cells that it added, so that each
# class's count has a cause. A cell of the combined list that no session list names is a problem;
# a session list's cell that a later session removed is only counted as removed.
set session_of {}
set sessions {}
set session_removed {}
foreach stage {repair route eco} {
    foreach path [lsort [glob -nocomplain [file join [file dirname $hold_list] hold_${stage}_*.txt]]] {
        set session "$stage [string map {hold_ {}} [string range [file rootname [file tail $path]] [string length hold_${stage}_] end]]"
        lappend sessions $session
        foreach name [read_names $path] {
            if {![dict exists $stage_of $name]} {
                dict incr session_removed $session
            } elseif {[dict exists $session_of $name]} {
                lappend problems "$name is in both the [dict get $session_of $name] and the $session session lists"
            } else {
                dict set session_of $name $session
            }
        }
    }
}
if {[llength $sessions]} {
    foreach name $cells {
        if {![dict exists $session_of $name]} {
            lappend problems "$name is in no session list"
        }
    }
}

# CLOCK DOMAINS
# A register belongs to the tree of the clock mux that its clock pin reaches, through gates and buffers.
proc clock_pin {inst} {
    foreach name {CLK clk} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

proc clock_root {net} {
    global clock_muxes
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        dict for {domain mux} $clock_muxes {
            if {[$inst getName] eq $mux} {
                return $domain
            }
        }
        set input ""
        foreach pin {CLK A} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
                break
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net $input
    }
    return ""
}

set domain_cache {}
proc register_domain {inst} {
    global domain_cache
    set net [[clock_pin $inst] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName] has no clock"
    }
    set name [$net getName]
    if {![dict exists $domain_cache $name]} {
        set domain [clock_root $net]
        if {$domain eq ""} {
            error "clock of [$inst getName] reaches no clock mux"
        }
        dict set domain_cache $name $domain
    }
    return [dict get $domain_cache $name]
}

# TRACES
# Ends and starts are lists of {kind name pin}, with kind register, macro, port or gate. A trace passes
# buffers and inverters, and the timer carries it on through other logic to the registers and ports.
proc repeater {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}]
}

proc pin_kind {inst} {
    if {[[$inst getMaster] isBlock]} {
        return macro
    }
    if {[clock_pin $inst] ne "NULL"} {
        return register
    }
    return gate
}

proc sta_point {object} {
    set iterm NULL
    catch {set iterm [sta::sta_to_db_pin $object]}
    if {$iterm eq "NULL"} {
        set bterm [[ord::get_db_block] findBTerm [get_full_name $object]]
        if {$bterm eq "NULL"} {
            error "[get_full_name $object] is neither an instance pin nor a port"
        }
        return [list port [$bterm getName] ""]
    }
    set inst [$iterm getInst]
    return [list [pin_kind $inst] [$inst getName] [[$iterm getMTerm] getName]]
}

proc trace_ends {net} {
    set ends {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend ends [list port [$bterm getName] ""]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[repeater $inst]} {
            foreach next [$inst getITerms] {
                if {[$next isOutputSignal] && [$next getNet] ne "NULL"} {
                    lappend ends {*}[trace_ends [$next getNet]]
                }
            }
            continue
        }
        set kind [pin_kind $inst]
        if {$kind eq "gate"} {
            foreach object [get_fanout -from [get_pins [$inst getName]/$pin] -endpoints_only -trace_arcs timing] {
                lappend ends [sta_point $object]
            }
        } else {
            lappend ends [list $kind [$inst getName] $pin]
        }
    }
    return $ends
}

proc trace_starts {net} {
    for {set depth 0} {$depth < 1000} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [list port [$bterm getName] ""]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        set pin [[$driver getMTerm] getName]
        if {![repeater $inst]} {
            break
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return {}
        }
        set net [$input getNet]
    }
    if {[repeater $inst]} {
        return {}
    }
    set kind [pin_kind $inst]
    if {$kind ne "gate"} {
        return [list [list $kind [$inst getName] $pin]]
    }
    set starts {}
    foreach object [get_fanin -to [get_pins [$inst getName]/$pin] -startpoints_only -trace_arcs timing] {
        lappend starts [sta_point $object]
    }
    return $starts
}

# CLASSES
set class_names {
    clocks    "clock generator"
    chain     "scan-chain hop"
    sram      "SRAM inputs"
    cfg_dsp   "cfg to dsp"
    dsp_cfg   "dsp to cfg"
    mac       "mac crossing"
    ports     "ports"
    other     "other"
}
set scan_ports {scan_in* scan_out*}

proc scan_port {name} {
    foreach pattern $::scan_ports {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc point_domain {point} {
    lassign $point kind name
    if {$kind eq "port"} {
        return port
    }
    if {[string match u_grant_fifo.u_*_sync.* $name]} {
        return mac
    }
    return [register_domain [[ord::get_db_block] findInst $name]]
}

proc classify {starts ends} {
    global scan_flop
    set block [ord::get_db_block]

    set chain 1
    foreach end $ends {
        lassign $end kind name pin
        if {$kind eq "port" && [string match scan_out* $name]} {
            continue
        }
        if {$kind eq "register"} {
            set master [[[$block findInst $name] getMaster] getName]
            if {($master eq $scan_flop && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
                continue
            }
        }
        set chain 0
    }
    foreach start $starts {
        lassign $start kind name pin
        if {!($kind eq "register" && [string match Q* $pin]) && !($kind eq "port" && [string match scan_in* $name])} {
            set chain 0
        }
    }
    if {$chain} {
        return chain
    }

    foreach end $ends {
        if {[lindex $end 0] eq "macro"} {
            return sram
        }
    }

    # The divider and the joint reset release run on the dsp trunk ahead of the balanced trees, and
    # the divider's output is the cfg clock itself, so a cell that only they drive fits no domain
    # pair. Such a cell can drive the cfg tree's root as well as the divider's own D.
    set generator 1
    foreach point $starts {
        lassign $point kind name
        if {$kind ne "register" || ![string match u_clocks.* $name]} {
            set generator 0
        }
    }
    if {$generator} {
        return clocks
    }

    set start_domains {}
    set end_domains {}
    foreach start $starts {
        dict set start_domains [point_domain $start] 1
    }
    foreach end $ends {
        dict set end_domains [point_domain $end] 1
    }
    if {[dict exists $start_domains cfg] && [dict exists $end_domains dsp]} {
        return cfg_dsp
    }
    if {[dict exists $start_domains dsp] && [dict exists $end_domains cfg]} {
        return dsp_cfg
    }
    if {[dict exists $start_domains mac] || [dict exists $end_domains mac]} {
        return mac
    }

    foreach point [concat $starts $ends] {
        lassign $point kind name
        if {$kind eq "port" && ![scan_port $name]} {
            return ports
        }
    }
    return other
}

# SPOILED INPUT
# HOLD_SPOIL=1 takes the clock off one register that a listed hold cell drives, in memory only, so
# that cell cannot be classified and the check must fail.
if {[info exists ::env(HOLD_SPOIL)] && $::env(HOLD_SPOIL) eq "1"} {
    set spoiled ""
    foreach name $cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst findITerm Y] eq "NULL" || [[$inst findITerm Y] getNet] eq "NULL"} {
            continue
        }
        foreach end [trace_ends [[$inst findITerm Y] getNet]] {
            lassign $end kind register
            if {$kind eq "register" && ![string match u_clocks.* $register]} {
                [clock_pin [$block findInst $register]] disconnect
                set spoiled "$register, driven through $name"
                break
            }
        }
        if {$spoiled ne ""} {
            break
        }
    }
    if {$spoiled eq ""} {
        error "no register to spoil"
    }
    puts "spoiled: no clock on $spoiled"
}

set counts {}
set session_counts {}
set areas {}
foreach name $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend problems "$name is not in [file tail $final_db]"
        continue
    }
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
        lappend problems "$name is not a connected buffer"
        continue
    }
    set starts [trace_starts [$input getNet]]
    set ends [trace_ends [$output getNet]]
    if {[llength $starts] == 0 || [llength $ends] == 0} {
        lappend problems "$name: [llength $starts] start points, [llength $ends] end points"
        continue
    }
    if {[catch {classify $starts $ends} class]} {
        lappend problems "$name: $class"
        continue
    }
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
    set stage [dict get $stage_of $name]
    if {[dict exists $session_of $name]} {
        dict incr session_counts [list [dict get $session_of $name] $class]
        dict incr session_counts [list [dict get $session_of $name] total]
    }
    foreach key [list [list $class total] [list $class $stage] [list total total] [list total $stage]] {
        dict incr counts $key
        if {![dict exists $areas $key]} {
            dict set areas $key 0.0
        }
        dict set areas $key [expr {[dict get $areas $key] + $area}]
    }
}

# STANDARD-CELL AREA
# Counted as in the final report: no macros, taps, fill or decap. Spare cells count as ordinary cells
# here and are reported apart below.
set cell_area 0.0
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock] || $type eq "CORE_WELLTAP" || $type eq "CORE_SPACER"
            || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        incr spare_count
    }
}

set classified [expr {[dict exists $counts {total total}] ? [dict get $counts {total total}] : 0}]
if {[llength $problems] == 0 && $classified != [llength $cells]} {
    lappend problems "$classified of [llength $cells] cells classified"
}
if {[llength $problems]} {
    foreach problem [lrange $problems 0 19] {
        puts stderr $problem
    }
    error "hold classes: $hold_list fails, problems found: [llength $problems]"
}

# REPORT
proc cell_count {key} {
    return [expr {[dict exists $::counts $key] ? [dict get $::counts $key] : 0}]
}

proc cell_area {key} {
    return [expr {[dict exists $::areas $key] ? [dict get $::areas $key] : 0.0}]
}

set file [open $report w]
puts $file "database    $final_db"
puts $file "hold cells  $hold_list"
puts $file [format "cell area   %.1f um2 of standard cells" $cell_area]
puts $file [format "spare cells %d, %.2f um2, %.2f%% of the standard cells, none of them hold cells" $spare_count $spare_area \
    [expr {100.0 * $spare_area / $cell_area}]]
puts $file ""
set header [format "%-16s %6s %9s %7s" class cells "area um2" share]
foreach stage $stages {
    append header [format " %7s" $stage]
}
puts $file $header
foreach {class label} [concat $class_names {total total}] {
    set line [format "%-16s %6d %9.2f %6.2f%%" $label [cell_count [list $class total]] [cell_area [list $class total]] \
        [expr {100.0 * [cell_area [list $class total]] / $cell_area}]]
    foreach stage $stages {
        append line [format " %7d" [cell_count [list $class $stage]]]
    }
    puts $file $line
}
set line [format "%-16s %6s %9s %7s" "removed later" "" "" ""]
foreach stage $stages {
    append line [format " %7d" [expr {[dict exists $removed $stage] ? [dict get $removed $stage] : 0}]]
}
puts $file $line

# By session: the cells that each mode and corner of each stage added, by class, that are still in the
# block.
if {[llength $sessions]} {
    puts $file ""
    set header [format "%-24s" session]
    foreach {class label} [concat $class_names {total total}] {
        append header [format " %8s" $class]
    }
    append header [format " %8s" removed]
    puts $file $header
    foreach session $sessions {
        set line [format "%-24s" $session]
        foreach {class label} [concat $class_names {total total}] {
            set key [list $session $class]
            append line [format " %8d" [expr {[dict exists $session_counts $key] ? [dict get $session_counts $key] : 0}]]
        }
        append line [format " %8d" [expr {[dict exists $session_removed $session] ? [dict get $session_removed $session] : 0}]]
        puts $file $line
    }
}
close $file
puts [exec cat $report]

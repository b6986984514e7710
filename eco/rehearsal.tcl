source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow backend.tcl]

# One session for each mode and corner measures the slack of the candidate nets, as sign-off times
# them. The last session picks a net in each domain, splices a spare inverter pair into it and writes
# the patched DEF without the changed nets' wires.
set steps {func_SS func_FF shift_SS shift_FF edit}
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : ""}]
if {$step ni $steps} {
    error "ECO_STEP must be one of $steps"
}
set base_dir [file normalize $::env(ECO_BASE)]
set eco_dir $build_dir
set ::clock_tree_built 1
set_thread_count $threads

# SPARES
# The spares that the rehearsal may take. A new base needs nothing else changed.
set spare_pattern spare_*
set domains {dsp_clk cfg_clk mac_clk}

# SELECTION
set max_net_length 20.0              ;# um, half-perimeter of the net's pins
set max_spare_distance 20.0          ;# um, from the spare pair to the net's pins
set min_setup_slack 150.0            ;# ps, in func at SS and FF, and in shift where timed
set min_hold_slack 30.0              ;# ps

proc location {iterm} {
    global units
    lassign [[$iterm getInst] getLocation] x y
    set master [[$iterm getInst] getMaster]
    return [list [expr {($x + [$master getWidth] / 2.0) / $units}] [expr {($y + [$master getHeight] / 2.0) / $units}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Free spare inverters in pairs, each with its input on a spare TIELO and its output open.
proc spare_pairs {} {
    global spare_pattern
    set free {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $spare_pattern [$inst getName]] || ![string match INVx* [[$inst getMaster] getName]]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        if {$input eq "NULL" || ($output ne "NULL" && [llength [$output getITerms]] > 1)} {
            continue
        }
        set tie ""
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
                set tie [[$iterm getInst] getName]
            }
        }
        if {$tie ne ""} {
            dict lappend free $tie $inst
        }
    }
    set pairs {}
    foreach tie [lsort [dict keys $free]] {
        set inverters [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $free $tie]]
        foreach {first second} $inverters {
            if {$second eq ""} break
            set a [location [$first findITerm A]]
            set b [location [$second findITerm A]]
            set middle [list [expr {([lindex $a 0] + [lindex $b 0]) / 2}] [expr {([lindex $a 1] + [lindex $b 1]) / 2}]]
            lappend pairs [list [$first getName] [$second getName] $tie $middle]
        }
    }
    return $pairs
}

# Short signal nets of standard cells near a spare pair, with one driver and up to four loads, and
# with no port, macro, clock, scan enable or scan input pin and nothing dont_touch.
proc candidate_nets {pairs} {
    global max_net_length max_spare_distance spare_pattern
    set candidates {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"
                || [llength [$net getBTerms]] || [string match $spare_pattern [$net getName]]} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] < 2 || [llength $iterms] > 5} continue
        set driver ""
        set loads {}
        set usable 1
        foreach iterm $iterms {
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [[$iterm getMTerm] getSigType] ne "SIGNAL" || [[$iterm getInst] isDoNotTouch]
                    || [[$iterm getMTerm] getName] in {CLK SE SI}} {
                set usable 0
                break
            }
            if {[$iterm isOutputSignal]} {
                if {$driver ne ""} { set usable 0 }
                set driver $iterm
            } else {
                lappend loads $iterm
            }
        }
        if {!$usable || $driver eq "" || ![llength $loads]} continue
        set xs {}
        set ys {}
        foreach iterm $iterms {
            lassign [location $iterm] x y
            lappend xs $x
            lappend ys $y
        }
        set xs [lsort -real $xs]
        set ys [lsort -real $ys]
        set length [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
        if {$length > $max_net_length} continue
        set near 0
        foreach pair $pairs {
            lassign [lindex $pair 3] px py
            set dx [expr {max(0, [lindex $xs 0] - $px, $px - [lindex $xs end])}]
            set dy [expr {max(0, [lindex $ys 0] - $py, $py - [lindex $ys end])}]
            if {$dx + $dy <= $max_spare_distance} {
                set near 1
                break
            }
        }
        if {$near} {
            lappend candidates [list [$net getName] $driver $loads $length]
        }
    }
    return $candidates
}

if {$step ne "edit"} {
    read_kit_libs $repair_vts [lindex [split $step _] 1]
}
read_db $base_dir/final.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set pairs [spare_pairs]
set candidates [candidate_nets $pairs]
puts "[llength $pairs] free spare inverter pairs, [llength $candidates] candidate nets near them"

# SLACK
if {$step ne "edit"} {
    lassign [split $step _] mode corner
    read_spef $base_dir/final.spef
    read_sdc $root_dir/constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    set table [open $eco_dir/slack_$step.txt w]
    foreach candidate $candidates {
        lassign $candidate name driver
        set pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        if {[llength $pin] != 1} {
            error "no timing pin for the driver of $name"
        }
        set domains_found [lsort [lmap clock [get_property $pin clock_domains] {get_full_name $clock}]]
        puts $table [list $name [get_property $pin slack_max] [get_property $pin slack_min] $domains_found]
    }
    close $table
    exit
}

# CHOICE
set slacks {}
foreach slack_step [lrange $steps 0 end-1] {
    set stream [open $eco_dir/slack_$slack_step.txt]
    foreach line [split [string trim [read $stream]] "\n"] {
        lassign $line name setup hold found
        dict set slacks $name $slack_step [list $setup $hold $found]
    }
    close $stream
}

proc judge {name} {
    global slacks min_setup_slack min_hold_slack
    set domain ""
    set worst_setup 1e30
    set worst_hold 1e30
    foreach {slack_step values} [dict get $slacks $name] {
        lassign $values setup hold found
        if {[string match func_* $slack_step]} {
            if {[llength $found] != 1 || ($domain ne "" && $found ne $domain) || $setup > 1e29 || $hold > 1e29} {
                return {}
            }
            set domain $found
        }
        if {$setup < $min_setup_slack || $hold < $min_hold_slack} {
            return {}
        }
        set worst_setup [expr {min($worst_setup, $setup)}]
        set worst_hold [expr {min($worst_hold, $hold)}]
    }
    return [list $domain $worst_setup $worst_hold]
}

set chosen {}
set used_pairs {}
set record [open $eco_dir/reports/eco.txt w]
foreach domain $domains {
    set best {}
    foreach candidate $candidates {
        lassign $candidate name driver loads length
        set verdict [judge $name]
        if {[lindex $verdict 0] ne $domain} continue
        set from [location $driver]
        set xs 0.0
        set ys 0.0
        foreach load $loads {
            lassign [location $load] x y
            set xs [expr {$xs + $x / [llength $loads]}]
            set ys [expr {$ys + $y / [llength $loads]}]
        }
        set to [list $xs $ys]
        foreach pair $pairs {
            if {[lindex $pair 0] in $used_pairs} continue
            set middle [lindex $pair 3]
            set detour [expr {[distance $from $middle] + [distance $middle $to] - [distance $from $to]}]
            if {![llength $best] || $detour < [lindex $best 0]} {
                set best [list $detour $candidate $pair $verdict]
            }
        }
    }
    if {![llength $best]} {
        error "no net in $domain meets the selection bounds near a free spare pair"
    }
    lassign $best detour candidate pair verdict
    lassign $candidate name driver loads length
    lassign $verdict - worst_setup worst_hold
    lappend used_pairs [lindex $pair 0]
    lappend chosen [list $name $driver $loads $pair]
    set line [format "%s: net %s, %d loads, %.1f um long; worst slack over func and shift at SS and FF setup %.1f ps, hold %.1f ps; spares %s and %s (tie %s), %.1f um detour" \
        $domain $name [llength $loads] $length $worst_setup $worst_hold {*}[lrange $pair 0 2] $detour]
    puts $line
    puts $record $line
    foreach {slack_step values} [dict get $slacks $name] {
        lassign $values setup hold
        puts $record [format "  %-9s setup %8.1f ps  hold %8.1f ps" $slack_step $setup $hold]
    }
}

# SPLICE
# The driver feeds the first spare inverter, which feeds the second, which drives every load. The
# spares leave their tie net, and a tie net left without loads is removed with its TIELO output open.
set changed {}
set removed {}
foreach choice $chosen {
    lassign $choice name driver loads pair
    lassign $pair first_name second_name tie_name
    set net [$block findNet $name]
    set first [$block findInst $first_name]
    set second [$block findInst $second_name]
    set tie_net [[$first findITerm A] getNet]
    $tie_net setDoNotTouch 0
    foreach inst [list $first $second] {
        $inst setDoNotTouch 0
        [$inst findITerm A] disconnect
        set old_output [[$inst findITerm Y] getNet]
        if {$old_output ne "NULL"} {
            $old_output setDoNotTouch 0
            [$inst findITerm Y] disconnect
            odb::dbNet_destroy $old_output
        }
    }
    set middle [odb::dbNet_create $block ${first_name}_y]
    set output [odb::dbNet_create $block ${second_name}_y]
    foreach load $loads {
        $load disconnect
        $load connect $output
    }
    [$first findITerm A] connect $net
    [$first findITerm Y] connect $middle
    [$second findITerm A] connect $middle
    [$second findITerm Y] connect $output
    odb::dbWire_destroy [$net getWire]
    lappend changed $name ${first_name}_y ${second_name}_y

    if {[$tie_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$tie_net getWire]
    }
    if {[llength [$tie_net getITerms]] > 1} {
        lappend changed [$tie_net getName]
    } else {
        [$block findInst $tie_name] setDoNotTouch 0
        lappend removed [$tie_net getName]
        odb::dbNet_destroy $tie_net
    }
}
puts $record "spares used: [join [lmap choice $chosen {lrange [lindex $choice 3] 0 1}]]"
puts $record "nets to route: [join [lsort -unique $changed]]"
puts $record "nets removed: [join $removed]"
close $record

# OUTPUTS
proc write_list {path names} {
    set stream [open $path w]
    puts -nonewline $stream [join $names "\n"]
    close $stream
}
set changed [lsort -unique $changed]
write_list $eco_dir/changed.txt $changed
write_list $eco_dir/touched.txt [concat $changed $removed]
set marked {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} { lappend marked "inst [$inst getName]" }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} { lappend marked "net [$net getName]" }
}
write_list $eco_dir/dont_touch.txt $marked
write_def $eco_dir/patched.def

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] backend.tcl]

# CI stitches the globally placed database under another name.
set stitch_input [expr {[info exists ::env(STITCH_INPUT)] ? $::env(STITCH_INPUT) : "placed"}]
set stitch_output [expr {[info exists ::env(STITCH_OUTPUT)] ? $::env(STITCH_OUTPUT) : "scan"}]

set_thread_count $threads
read_kit_libs $repair_vts SS
read_db $build_dir/$stitch_input.odb
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# A flop belongs to the tree of the clock mux that its clock pin reaches, through clock gates and buffers.
proc clock_root {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set name [$inst getName]
        dict for {domain mux} $::clock_muxes {
            if {$name eq $mux} {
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

source [file join [file dirname [info script]] spares.tcl]

# Spare flops stay off the chains.
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_flop || [string match spare_* [$inst getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set domain [clock_root $clock_net]
    if {$domain eq ""} {
        error "scan flop [$inst getName] reaches no clock mux"
    }
    lassign [$inst getLocation] x y
    lappend flops [list [$inst getName] $domain $x $y]
    dict set flop_tree [$inst getName] [[[$clock_net getFirstOutput] getInst] getName]
}

# ORDER
# Domains follow each other along the chains, so that only the chains at a domain boundary need a lockup
# latch. Within a domain the flops are taken in columns as wide as a chain's share of the core, alternately
# up and down, which keeps each chain in one column and puts both of its ends near the south edge.
set core [$block getCoreArea]
set column_width [expr {[$core dx] / double($scan_chain_count)}]
set ordered {}
foreach domain $scan_domain_order {
    set members {}
    foreach flop $flops {
        lassign $flop name flop_domain x y
        if {$flop_domain ne $domain} {
            continue
        }
        set column [expr {int(($x - [$core xMin]) / $column_width)}]
        set key [expr {$column % 2 == 0 ? $y : -$y}]
        lappend members [list $column $key $x $name]
    }
    foreach member [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $members]]] {
        lappend ordered [list [lindex $member 3] $domain]
    }
}

# CHAINS
# Lengths differ by one flop at most.
set total [llength $ordered]
set base [expr {$total / $scan_chain_count}]
set longer [expr {$total % $scan_chain_count}]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set length [expr {$base + ($chain < $longer ? 1 : 0)}]
    lappend chains [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length
}

# Within a chain, the flops of one clock tree follow each other: the free-running tree first, then each
# gated tree. A hop between trees runs over the long unshared part of both clock paths, whose variation
# took most of the shift-mode hold buffers of run 008 (1,561 of the 1,962 on chain hops).
set regrouped {}
foreach members $chains {
    set keyed {}
    set position 0
    foreach member $members {
        lassign $member name domain
        set tree [dict get $flop_tree $name]
        set gated [expr {$tree eq [dict get $clock_muxes $domain] ? 0 : 1}]
        lappend keyed [list [lsearch -exact $scan_domain_order $domain] $gated $tree $position $member]
        incr position
    }
    set sorted [lsort -integer -index 3 $keyed]
    set sorted [lsort -index 2 $sorted]
    set sorted [lsort -integer -index 1 $sorted]
    set sorted [lsort -integer -index 0 $sorted]
    lappend regrouped [lmap entry $sorted {lindex $entry 4}]
}
set chains $regrouped

# TIE CELLS
# Scan replacement tied every SI low. Those ties and their nets go before the chains are joined.
foreach inst [$block getInsts] {
    if {[string match scan_tie_* [$inst getName]]} {
        set net [[$inst findITerm [lindex $tie_low 1]] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                $iterm disconnect
            }
            odb::dbNet_destroy $net
        }
    }
}

# PORT DRIVERS
# The RTL ties the scan outputs low, and synthesis shares those ties with other constant outputs. Each
# scan output leaves its net for one of its own, driven by a buffer that takes the chain's last element,
# and whatever drove the old net alone goes. Each scan input gets a buffer too, since sign-off wants
# one at every port.
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    return [$bterm getNet]
}

proc remove_dead_driver {net} {
    while {[llength [$net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > 0} {
            return
        }
        set driver [$net getFirstOutput]
        set upstream NULL
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            set input [$inst findITerm A]
            if {$input ne "NULL"} {
                set upstream [$input getNet]
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
        if {$upstream eq "NULL"} {
            return
        }
        set net $upstream
    }
}

proc place_near {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set buffer_master [$db findMaster $scan_port_buffer]
set latch_master [$db findMaster $lockup_latch]
set report [open $report_dir/scan_chains.txt w]
set lockups 0
set summary {}

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set members [lindex $chains $chain]

    # scan input buffer
    set in_net [port_net scan_in\[$chain\]]
    set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    [$in_buffer findITerm A] connect $in_net
    set previous_net [odb::dbNet_create $block scan_in_buffered_$chain]
    [$in_buffer findITerm Y] connect $previous_net
    set first [$block findInst [lindex $members 0 0]]
    place_near $in_buffer {*}[$first getLocation]

    set previous_domain [lindex $members 0 1]
    set previous_inst ""
    set position 0
    foreach member $members {
        lassign $member name domain
        set inst [$block findInst $name]

        # lockup latch
        # Held open while the launching tree's clock is low, so that the next tree captures the bit
        # half a cycle later whatever the skew between the two trees.
        if {$domain ne $previous_domain} {
            set latch [odb::dbInst_create $block $latch_master scan_lockup_$lockups]
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            [$latch findITerm D] connect $previous_net
            set previous_net [odb::dbNet_create $block scan_lockup_${lockups}_q]
            [$latch findITerm Q] connect $previous_net
            place_near $latch {*}[$previous_inst getLocation]
            puts $report "$chain $position scan_lockup_$lockups $lockup_latch"
            incr position
            incr lockups
        }

        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous_net
        set output [$inst findITerm QN]
        set previous_net [$output getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block ${name}_scan_qn]
            $output connect $previous_net
        }
        puts $report "$chain $position $name $scan_flop"
        incr position
        set previous_domain $domain
        set previous_inst $inst
    }

    # scan output buffer
    set out_port [$block findBTerm scan_out\[$chain\]]
    set old_net [$out_port getNet]
    $out_port disconnect
    set out_net [odb::dbNet_create $block scan_out_net_$chain]
    $out_port connect $out_net
    if {[$old_net getName] eq [$out_port getName]} {
        # A net named after a port is written as that port, so the tie left behind gets a name of its own.
        $old_net rename scan_out_tie_$chain
    }
    remove_dead_driver $old_net
    set out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$out_buffer findITerm A] connect $previous_net
    [$out_buffer findITerm Y] connect $out_net
    place_near $out_buffer {*}[$previous_inst getLocation]
    lappend summary [llength $members]
}
close $report

source [file join [file dirname [info script]] fanout_trees.tcl]

# LEGALIZATION
global_connect
detailed_placement
check_placement

set lengths [lsort -integer -unique $summary]
puts "scan: $total flops in $scan_chain_count chains of [join $lengths { or }], $lockups lockup latches"
set file [open $report_dir/scan.txt w]
puts $file "flops          $total"
puts $file "chains         $scan_chain_count"
puts $file "lengths        [join $lengths { or }]"
puts $file "lockup latches $lockups"
close $file
spare_report $report_dir/spares.txt

write_db $build_dir/$stitch_output.odb
write_verilog $build_dir/$stitch_output.v

# SPARE MAP
# The viewer highlights nothing without a GUI, so the picture is drawn once every other standard cell has
# left this session's copy of the block, after the database is written.
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}
save_image -width 1200 -display_option {Nets/Signal false} -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} -display_option {Nets/Clock false} $report_dir/spares.png

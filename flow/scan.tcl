# SCAN REPLACEMENT
# Every plain flip-flop becomes its scan twin with SE on scan_en. The chains are stitched by placement in a
# later stage, so SI is tied low here, one tie cell for each group of flops that lie next to each other by name.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_master [$db findMaster $scan_flop]
set tie_master [$db findMaster [lindex $tie_low 0]]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set tie_group 32

set plain {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $plain_flop} {
        continue
    }
    set name [$inst getName]
    set kept 0
    foreach pattern $scan_exclude {
        set kept [expr {$kept || [string match $pattern $name]}]
    }
    if {!$kept} {
        lappend plain $name
    }
}

set count 0
set tie_net NULL
foreach name [lsort -dictionary $plain] {
    if {$count % $tie_group == 0} {
        set tie_name scan_tie_[expr {$count / $tie_group}]
        set tie_net [odb::dbNet_create $block $tie_name]
        set tie [odb::dbInst_create $block $tie_master $tie_name]
        [$tie findITerm [lindex $tie_low 1]] connect $tie_net
    }
    set old [$block findInst $name]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$old findITerm $pin] getNet]
    }
    odb::dbInst_destroy $old
    set new [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$new findITerm $pin] connect $net
        }
    }
    [$new findITerm SE] connect $scan_enable
    [$new findITerm SI] connect $tie_net
    incr count
}
puts "scan replacement: $count flops to $scan_flop, [expr {($count + $tie_group - 1) / $tie_group}] tie cells"

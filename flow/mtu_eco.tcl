# Length check on the grade's spare cells

source [file join [file dirname [info script]] settings.tcl]

set base_def $::env(MTU_BASE_DEF)
set change_file $::env(MTU_CHANGE)
set scratch_def $::env(MTU_SCRATCH_DEF)
set spares_file $::env(MTU_SPARES_USED)

# Read the grade's routed layout
# The held wiring is turned into special wiring below, which needs a
# database read from DEF.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $base_def
set block [ord::get_db_block]
set tech [[$block getDataBase] getTech]

# Find a register by its RTL name
proc find_register {name} {
    set prefix "[string map {[ \\[ ] \\]} $name]\$"
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $prefix [$inst getName]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] registers named $name"
    }
    return [lindex $found 0]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc wire_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $layers
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                lappend layers [$layer getName]
            }
            lappend layers [$via getName]
        } else {
            lappend layers [[$shape getTechLayer] getName]
        }
    }
    return [lsort -unique $layers]
}

# Length bits of the job stage
# The registers' QN outputs carry the inverted bits, and each takes its new
# branch with no buffer added.
set length_bits {}
set length_x 0.0
set length_y 0.0
for {set bit 0} {$bit < 16} {incr bit} {
    set inst [find_register "u_ah_cache.job_length\[$bit\]"]
    set net [[$inst findITerm QN] getNet]
    lappend length_bits $net
    lassign [inst_center $inst] x y
    set length_x [expr {$length_x + $x / 16.0}]
    set length_y [expr {$length_y + $y / 16.0}]
    puts "eco: length bit $bit inverted on net [$net getName] from [$inst getName]"
}

# Find the state bits that push and drop both test
# The header builder reads each bit inverted, from the register's QN, or
# true, through an inverter on QN. The nets that it reads move to the new
# nets, so they are routed again and must lie on M1 to M4. Scan inputs
# stay.
proc header_readers {net} {
    set readers {}
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $pin ne "SI" && [string match "u_hdr_build.*" [[$iterm getInst] getName]]} {
            lappend readers $iterm
        }
    }
    return $readers
}
proc report_net {label net readers {tapped 0}} {
    set upper [lsearch -all -inline -regexp [wire_layers $net] {^(M[5-9]|V[4-9]|VIA[4-9][5-9])}]
    puts "eco: $label on net [$net getName], [llength $readers] readers in the header builder, upper layers: [expr {[llength $upper] ? $upper : "none"}]"
    foreach iterm $readers {
        puts "eco: reader [[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName])"
    }
    if {([llength $readers] != 0 || $tapped) && [llength $upper] != 0} {
        error "eco: [$net getName] is routed again and has wiring above M4"
    }
}
set state_nets {}
set inverted_readers {}
set true_nets {}
set true_readers {}
foreach bit {0 1} {
    set inst [find_register "u_ah_cache.job_ctx_state\[$bit\]"]
    set net [[$inst findITerm QN] getNet]
    set readers [header_readers $net]
    report_net "state bit $bit inverted" $net $readers 1
    lappend state_nets $net
    lappend inverted_readers {*}$readers
    foreach iterm [$net getITerms] {
        set cell [[[$iterm getInst] getMaster] getName]
        if {![$iterm isInputSignal] || ![string match "INV*" $cell]} {
            continue
        }
        set true_net [[[$iterm getInst] findITerm Y] getNet]
        set readers [header_readers $true_net]
        report_net "state bit $bit true, through [[$iterm getInst] getName]," $true_net $readers
        if {[llength $readers] != 0} {
            lappend true_nets $true_net
            lappend true_readers {*}$readers
        }
    }
}

# Check that each reader takes both state bits
# A reader of the inverted bits ORs them, as in drop or in push's
# complement, so one of its inputs gets the length result and the other the
# OR of both inverted bits. A reader of the true bits ANDs them, as in push,
# so one input gets the inverted length result and the other the NOR of
# both inverted bits.
proc reader_pins {readers} {
    set pins [dict create]
    foreach iterm $readers {
        dict lappend pins [$iterm getInst] $iterm
    }
    foreach inst [dict keys $pins] {
        set read [lsort -unique [lmap iterm [dict get $pins $inst] {$iterm getNet}]]
        if {[llength [dict get $pins $inst]] != 2 || [llength $read] != 2} {
            error "eco: [$inst getName] does not read both state bits once each"
        }
    }
    return $pins
}
set inverted_pins [reader_pins $inverted_readers]
set true_pins [reader_pins $true_readers]
set reader_insts [concat [dict keys $inverted_pins] [dict keys $true_pins]]
if {[llength $reader_insts] < 2} {
    error "eco: the state bits have [llength $reader_insts] readers in the header builder, push and drop need two"
}
puts "eco: [dict size $inverted_pins] readers of the inverted bits, [dict size $true_pins] readers of the true bits"

# Rank the spare clusters
# The compare goes in the cluster nearest the length registers. The OR of
# the state bits goes in the nearest other cluster to their readers.
set cluster_members [dict create]
set cluster_centers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_([0-9]+)$} [$inst getName] -> cluster index]} {
        dict lappend cluster_members $cluster $inst
    }
}
foreach cluster [dict keys $cluster_members] {
    set members [dict get $cluster_members $cluster]
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
        lassign [inst_center $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    dict set cluster_centers $cluster [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}
proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {(abs($ax - $bx) + abs($ay - $by)) / 1000.0}]
}
set readers_x 0.0
set readers_y 0.0
foreach inst $reader_insts {
    lassign [inst_center $inst] x y
    set readers_x [expr {$readers_x + $x / [llength $reader_insts]}]
    set readers_y [expr {$readers_y + $y / [llength $reader_insts]}]
}
set length_center [list $length_x $length_y]
set readers_center [list $readers_x $readers_y]
set primary [lindex [lsort -real -index 1 [lmap cluster [dict keys $cluster_centers] {
    list $cluster [distance [dict get $cluster_centers $cluster] $length_center]
}]] 0 0]
set secondary [lindex [lsort -real -index 1 [lmap cluster [dict keys $cluster_centers] {
    if {$cluster == $primary} continue
    list $cluster [distance [dict get $cluster_centers $cluster] $readers_center]
}]] 0 0]
foreach {role cluster} [list "length compare" $primary "state OR" $secondary] {
    set center [dict get $cluster_centers $cluster]
    puts [format "eco: %s in cluster %s at (%.3f, %.3f) um, %.1f um from the length registers, %.1f um from the state bits' readers" \
        $role $cluster [expr {[lindex $center 0] / 1000.0}] [expr {[lindex $center 1] / 1000.0}] \
        [distance $center $length_center] [distance $center $readers_center]]
}

# Take free spares
# A spare is free while every input is on its cluster's tie net and its
# output drives nothing.
set used_spares {}
proc take_spare {cluster cell} {
    set block [ord::get_db_block]
    set tie [$block findNet "spare_${cluster}_tie_lo"]
    foreach inst [dict get $::cluster_members $cluster] {
        if {[lsearch -exact $::used_spares $inst] >= 0 || ![string match "${cell}_*" [[$inst getMaster] getName]]} {
            continue
        }
        set free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
                set free 0
            }
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set free 0
            }
        }
        if {$free} {
            lappend ::used_spares $inst
            return $inst
        }
    }
    error "eco: cluster $cluster has no free $cell"
}

# Wire one spare gate
# An input named "tie" stays on the cluster's tie net, which holds it low.
set new_nets {}
set spare_rows {}
proc net_of {name} {
    set block [ord::get_db_block]
    if {[string match "net:*" $name]} {
        return [string range $name 4 end]
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        lappend ::new_nets $net
    }
    return $net
}
proc gate {cluster cell output inputs} {
    set inst [take_spare $cluster $cell]
    foreach {pin source} $inputs {
        if {$source eq "tie"} {
            continue
        }
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect [net_of $source]
    }
    set output_net [net_of $output]
    [$inst findITerm Y] connect $output_net
    lappend ::spare_rows [list $cluster [$inst getName] [[$inst getMaster] getName] [$output_net getName]]
    return $inst
}
proc inverted_bit {index} {
    return "net:[lindex $::length_bits $index]"
}

# Zero test of bits 0 to 11
# Every bit comes inverted from its register, so the NAND and NOR stages
# alternate. The AOI21 and OAI21 gates serve as NANDs with one input left
# on the tie net.
gate $primary NAND2x1 length_check_any_0_1 [list A [inverted_bit 0] B [inverted_bit 1]]
gate $primary NAND2x1 length_check_any_2_3 [list A [inverted_bit 2] B [inverted_bit 3]]
gate $primary NAND2x1 length_check_any_4_5 [list A [inverted_bit 4] B [inverted_bit 5]]
gate $primary NAND2x1 length_check_any_6_7 [list A [inverted_bit 6] B [inverted_bit 7]]
gate $primary AOI21x1 length_check_any_8_9 [list A1 [inverted_bit 8] A2 [inverted_bit 9] B tie]
gate $primary AOI21x1 length_check_any_10_11 [list A1 [inverted_bit 10] A2 [inverted_bit 11] B tie]
gate $primary NOR2x1 length_check_zero_0_3 {A length_check_any_0_1 B length_check_any_2_3}
gate $primary NOR2x1 length_check_zero_4_7 {A length_check_any_4_5 B length_check_any_6_7}
gate $primary NOR2x1 length_check_zero_8_11 {A length_check_any_8_9 B length_check_any_10_11}
gate $primary OAI21x1 length_check_any_0_7 {A1 length_check_zero_0_3 A2 tie B length_check_zero_4_7}
gate $primary INVx2 length_check_any_8_11 {A length_check_zero_8_11}
gate $primary NOR2x1 length_check_zero_0_11 {A length_check_any_0_7 B length_check_any_8_11}

# Above 4,096 bytes
# The OAI21 gives bit 12 with any low bit, or bit 13 or 14, and the x2 OR
# adds bit 15 and drives the result to the header builder.
gate $primary AND2x2 length_check_zero_13_14 [list A [inverted_bit 13] B [inverted_bit 14]]
gate $primary OAI21x1 length_check_over_12_14 [list A1 [inverted_bit 12] A2 length_check_zero_0_11 B length_check_zero_13_14]
gate $primary INVx2 length_check_bit_15 [list A [inverted_bit 15]]
gate $primary OR2x2 length_check_over {A length_check_over_12_14 B length_check_bit_15}

# Within the MTU, next to the compare
# Push reaches the slot clock gates and the slot count, so its inverted
# result is made beside the compare and runs straight to its reader. An
# inverted result made in the state bits' cluster took some 50 um more wire
# and a NOR on the way, and missed setup by 54.8 ps at SS.
if {[dict size $true_pins] != 0} {
    gate $primary INVx2 length_check_within {A length_check_over}
}

# Not in RTS, and in RTS
gate $secondary OR2x2 length_check_not_rts [list A "net:[lindex $state_nets 0]" B "net:[lindex $state_nets 1]"]
if {[dict size $true_pins] != 0} {
    gate $secondary NOR2x1 length_check_rts [list A "net:[lindex $state_nets 0]" B "net:[lindex $state_nets 1]"]
}

# Clear push and set drop for an over-length request
# The header builder then sees a request above 4,096 bytes as one on a QP
# not in RTS.
set over [$block findNet length_check_over]
set not_rts [$block findNet length_check_not_rts]
dict for {inst moved} $inverted_pins {
    lassign [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} $moved] first second
    $first disconnect
    $first connect $over
    $second disconnect
    $second connect $not_rts
    puts "eco: [$inst getName]/[[$first getMTerm] getName] reads the length result, /[[$second getMTerm] getName] the OR of the inverted state bits"
}
dict for {inst moved} $true_pins {
    lassign [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} $moved] first second
    $first disconnect
    $first connect [$block findNet length_check_within]
    $second disconnect
    $second connect [$block findNet length_check_rts]
    puts "eco: [$inst getName]/[[$first getMTerm] getName] reads the inverted length result, /[[$second getMTerm] getName] the NOR of the inverted state bits"
}
set tapped_nets $length_bits

# Record the change
set spares [open $spares_file w]
puts $spares "# spare gates used by the length check: cluster, instance, cell, output net"
foreach row $spare_rows {
    puts $spares [join $row "\t"]
}
close $spares

set rerouted [concat $state_nets $true_nets [list [$block findNet "spare_${primary}_tie_lo"] [$block findNet "spare_${secondary}_tie_lo"]]]
set change [open $change_file w]
puts $change "# nets of the length check: kind, net, and the instance pins it keeps, with the tapped nets' new pins"
foreach net $new_nets {
    puts $change "new\t[$net getName]"
}
foreach net $rerouted {
    puts $change "rerouted\t[$net getName]"
}
foreach net $tapped_nets {
    foreach iterm [$net getITerms] {
        if {[lsearch -exact $used_spares [$iterm getInst]] >= 0} {
            puts $change "tapped\t[$net getName]\t[[$iterm getInst] getName]\t[[$iterm getMTerm] getName]"
        }
    }
}
close $change

# Hold every other wire as special wiring
# The router moves neighbouring wires of regular nets whatever their wire
# type, so only the nets of the change stay regular.
set route_nets [concat $new_nets $rerouted $tapped_nets]
set held 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc hold_wiring {net {owner ""}} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return
    }
    if {$owner eq ""} {
        set owner $net
    }
    set swire [odb::dbSWire_create $owner ROUTED]
    $::shapes begin $wire
    while {[$::shapes next $::shape]} {
        if {[$::shape isVia]} {
            set via [$::shape getTechVia]
            set via_box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$::shape xMin] - [$via_box xMin]}] \
                [expr {[$::shape yMin] - [$via_box yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$::shape getTechLayer] [$::shape xMin] [$::shape yMin] \
                [$::shape xMax] [$::shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
}
foreach net [$block getNets] {
    if {[lsearch -exact $route_nets $net] >= 0 || [$net isSpecial]} {
        continue
    }
    hold_wiring $net
    $net setSpecial
    incr held
}
puts "eco: $held nets held as special wiring"

# Route the tapped nets as branches
# In this session each keeps only its driver and the new spare input, and
# its present wiring is held as special wiring of a stand-in net. The router
# then adds a branch from the driver pin that keeps its spacing to the
# present wiring, which it would otherwise join end to end.
foreach net $tapped_nets {
    set stand_in [odb::dbNet_create $block "[$net getName]_held"]
    $stand_in setSpecial
    hold_wiring $net $stand_in
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [lsearch -exact $used_spares [$iterm getInst]] < 0} {
            $iterm disconnect
        }
    }
}
foreach net $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# Keep the branches apart from their neighbours
# Each branch runs some 100 um from an x1 flop, and at the default spacing
# its coupling took the far end's transition to 314 ps at SS, against the
# 320 ps limit. Twice the spacing on M2 to M4 brought it under 285 ps. The
# rule stays in this session: the branches keep the default width, so the
# spliced layout needs no rule of its own.
create_ndr -name length_check_spacing -spacing {M2:M4 *2}
foreach net $tapped_nets {
    assign_ndr -ndr length_check_spacing -net [$net getName]
}

# Route the change on M2 to M4
set_routing_layers -signal M2-M4
global_route -allow_congestion -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -verbose 1 \
    -output_drc [file rootname $scratch_def]_drc.rpt
write_def $scratch_def
puts "eco: done"

# Length check survey on the grade's routed layout

source [file join [file dirname [info script]] settings.tcl]

set spef_file $::env(SURVEY_SPEF)
set spare_list $::env(SURVEY_SPARES)

# Read the routed layout at the slow corner
foreach lib $liberty_files {
    read_liberty $lib
}
read_db $results_dir/6_final.odb
set ::clock_tree_built 1
set ::TIMING_MODE func
read_sdc $sdc_file
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef_file

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find an instance by its name up to synthesis's suffix
proc find_register {name} {
    set escaped [string map {[ \\[ ] \\]} $name]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first "$escaped\$" [$inst getName]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "survey: [llength $found] registers named $name"
    }
    return [lindex $found 0]
}

# Map instance names to the timer's cells
set sta_cells [dict create]
foreach cell [get_cells *] {
    dict set sta_cells [get_full_name $cell] $cell
}
proc sta_cell {inst} {
    return [dict get $::sta_cells [string map {\\ {}} [$inst getName]]]
}
proc sta_pin {inst pin_name} {
    set cell [sta_cell $inst]
    return [get_pins -of_objects $cell -filter "name==$pin_name"]
}

# Registers and endpoints of the two cones
set length_regs {}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend length_regs [find_register "u_ah_cache.job_length\[$bit\]"]
}
set valid_reg [find_register u_ah_cache.job_valid]
set dropped_reg [find_register u_hdr_build.job_dropped]
foreach inst [concat $length_regs [list $valid_reg $dropped_reg]] {
    if {$inst eq "NULL"} {
        error "survey: a register of the job stage or the drop flag is missing"
    }
}

proc inst_place {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDefUnits]
    return [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Walk a cone back to registers and ports
proc fanin_cone {end_pin} {
    set cells {}
    set nets {}
    set todo [list $end_pin]
    set seen [dict create]
    while {[llength $todo] > 0} {
        set pin [lindex $todo 0]
        set todo [lrange $todo 1 end]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        set net_name [get_full_name $net]
        if {[dict exists $seen $net_name]} {
            continue
        }
        dict set seen $net_name 1
        dict set ::sta_nets $net_name $net
        lappend nets $net_name
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            set cell [get_cells -of_objects $driver]
            if {[get_property [get_lib_cells -of_objects $cell] is_sequential] || [string match "*ICG*" [get_property $cell ref_name]]} {
                continue
            }
            lappend cells [get_full_name $cell]
            foreach input [get_pins -of_objects $cell -filter "direction==input"] {
                lappend todo $input
            }
        }
    }
    return [list $cells $nets]
}

set sta_nets [dict create]
set push_ends {}
foreach slot {0 1 2} {
    set inst [$block findInst "u_hdr_build.g_slot\\\[$slot\\\].u_slot_gate.u_icg"]
    lappend push_ends [sta_pin $inst ENA]
}
foreach reg {count[0] count[1] write_slot[0] write_slot[1]} {
    set inst [find_register "u_hdr_build.$reg"]
    lappend push_ends [sta_pin $inst D]
}
set drop_end [sta_pin $dropped_reg D]

# Report the cones
set push_nets [dict create]
set push_cells [dict create]
foreach end $push_ends {
    lassign [fanin_cone $end] cells nets
    foreach net $nets { dict set push_nets $net 1 }
    foreach cell $cells { dict set push_cells $cell 1 }
    puts "survey: push endpoint [get_full_name $end], [llength $cells] cells, nets: [join $nets { }]"
}
lassign [fanin_cone $drop_end] drop_cells drop_nets
puts "survey: drop endpoint [get_full_name $drop_end], [llength $drop_cells] cells, nets: [join $drop_nets { }]"
set shared {}
foreach net $drop_nets {
    if {[dict exists $push_nets $net]} {
        lappend shared $net
    }
}
puts "survey: nets shared by push and drop: [expr {[llength $shared] ? [join $shared { }] : {none}}]"
foreach cell [lsort -unique [concat [dict keys $push_cells] $drop_cells]] {
    set inst [sta::sta_to_db_inst [dict get $sta_cells $cell]]
    puts "survey: cone cell $cell [[$inst getMaster] getName] at [inst_place $inst]"
}
foreach net [lsort -unique [concat [dict keys $push_nets] $drop_nets]] {
    set net_object [dict get $sta_nets $net]
    set drivers [lmap pin [get_pins -quiet -of_objects $net_object -filter "direction==output"] {get_full_name $pin}]
    set loads [lmap pin [get_pins -quiet -of_objects $net_object -filter "direction==input"] {get_full_name $pin}]
    puts "survey: cone net $net driver [join $drivers { }] loads [join $loads { }]"
}

# Time the paths into the cones
foreach end [concat $push_ends [list $drop_end]] {
    set end_name [get_full_name $end]
    foreach start [concat [list $valid_reg] $length_regs] {
        set paths [find_timing_paths -from [sta_cell $start] -to $end -path_delay max]
        if {[llength $paths] == 0} {
            continue
        }
        puts [format "survey: slack %.1f ps from %s to %s" [get_property [lindex $paths 0] slack] [$start getName] $end_name]
    }
    set paths [find_timing_paths -to $end -path_delay max]
    set path [lindex $paths 0]
    puts [format "survey: worst slack %.1f ps to %s from %s" [get_property $path slack] $end_name \
        [get_full_name [get_property $path startpoint]]]
}

# Load and transition of the job stage's registers
foreach inst [concat $length_regs [list $valid_reg]] {
    set net [output_net $inst]
    set pin [sta_pin $inst QN]
    set slew [get_property $pin slew_max]
    set fanout [expr {[llength [$net getITerms]] - 1}]
    puts [format "survey: register %s %s at %s, net %s, fanout %d, slew %s" \
        [$inst getName] [[$inst getMaster] getName] [inst_place $inst] [$net getName] $fanout $slew]
    report_net -digits 2 [get_nets -of_objects $pin]
}
puts "survey: drop register [$dropped_reg getName] [[$dropped_reg getMaster] getName] at [inst_place $dropped_reg]"
foreach slot {0 1 2} {
    set inst [$block findInst "u_hdr_build.g_slot\[$slot\].u_slot_gate.u_icg"]
    puts "survey: slot gate [$inst getName] at [inst_place $inst]"
}

# Follow each length bit through buffers and inverters
# Any net that carries the bit, in either polarity, can take the new branch.
set cluster_x 0.0
set cluster_y 0.0
set nearest 1e9
set list_file [open $spare_list]
while {[gets $list_file line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} {
        continue
    }
    lassign [split $line "\t"] cluster name cell x y
    set distance 0.0
    foreach inst $length_regs {
        lassign [inst_place $inst] reg_x reg_y
        set distance [expr {$distance + abs($x - $reg_x) + abs($y - $reg_y)}]
    }
    if {$distance < $nearest} {
        set nearest $distance
        set cluster_x $x
        set cluster_y $y
    }
}
close $list_file
puts [format "survey: nearest cluster to the length registers at (%.1f, %.1f) um" $cluster_x $cluster_y]
foreach inst $length_regs {
    set todo [list [list [sta_pin $inst QN] 1]]
    while {[llength $todo] > 0} {
        lassign [lindex $todo 0] driver inverted
        set todo [lrange $todo 1 end]
        set net [get_nets -of_objects $driver]
        set best 1e9
        set best_pin ""
        foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
            set db_pin [sta::sta_to_db_pin $load]
            lassign [$db_pin getAvgXY] found x y
            set distance [expr {abs($x / 1000.0 - $cluster_x) + abs($y / 1000.0 - $cluster_y)}]
            if {$distance < $best} {
                set best $distance
                set best_pin [get_full_name $load]
            }
            set cell [get_cells -of_objects $load]
            set function [get_property [get_lib_cells -of_objects $cell] name]
            if {[regexp {^(BUF|INV|HB)} $function] && [llength [get_pins -of_objects $cell -filter "direction==input"]] == 1} {
                set next_inverted [expr {[string match "INV*" $function] ? !$inverted : $inverted}]
                lappend todo [list [get_pins -of_objects $cell -filter "direction==output"] $next_inverted]
            }
        }
        puts [format "survey: copy of %s net %s driver %s %s, %d loads, nearest pin %s at %.1f um from the cluster" \
            [$inst getName] [get_full_name $net] [get_full_name $driver] [expr {$inverted ? "inverted" : "true"}] \
            [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] $best_pin $best]
    }
}

# Distance from each spare cluster to the length registers and the readers
# of the state bits in the header builder
set length_x 0.0
set length_y 0.0
foreach inst $length_regs {
    lassign [inst_place $inst] x y
    set length_x [expr {$length_x + $x / 16.0}]
    set length_y [expr {$length_y + $y / 16.0}]
}
set readers [dict create]
foreach bit {0 1} {
    set inst [find_register "u_ah_cache.job_ctx_state\[$bit\]"]
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        set reader [$iterm getInst]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI" && [string match "u_hdr_build.*" [$reader getName]]} {
            dict set readers [$reader getName] $reader
        }
    }
    puts "survey: state bit $bit register [$inst getName] at [inst_place $inst], net [[[$inst findITerm QN] getNet] getName]"
}
set reader_x 0.0
set reader_y 0.0
foreach reader [dict values $readers] {
    lassign [inst_place $reader] x y
    set reader_x [expr {$reader_x + $x / [dict size $readers]}]
    set reader_y [expr {$reader_y + $y / [dict size $readers]}]
    puts "survey: state bit reader [$reader getName] [[$reader getMaster] getName] at [inst_place $reader]"
}
set clusters [dict create]
set list_file [open $spare_list]
while {[gets $list_file line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} {
        continue
    }
    lassign [split $line "\t"] cluster name cell x y
    dict set clusters $cluster [list $x $y]
}
close $list_file
puts [format "survey: length registers' centre (%.1f, %.1f) um" $length_x $length_y]
foreach cluster [lsort -integer [dict keys $clusters]] {
    lassign [dict get $clusters $cluster] x y
    puts [format "survey: cluster %2d at (%.1f, %.1f) um: %.1f um from the length registers (Manhattan), %.1f um from the header builder's push and drop gates at (%.1f, %.1f)" \
        $cluster $x $y [expr {abs($x - $length_x) + abs($y - $length_y)}] \
        [expr {abs($x - $reader_x) + abs($y - $reader_y)}] $reader_x $reader_y]
}
puts "survey: done"

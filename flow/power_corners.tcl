# Power of a final layout at one corner
#
# scripts/power_corners.py writes the macros' Liberty copies and runs this
# script once for each corner, in a session of its own. It reads the routed
# layout, the corner's Liberty and the parasitics that sign-off extracted at
# that corner, applies the activity of sign-off's workload run on the final
# netlist, and writes each instance's power with its group:
#
#   macro          an instance of one of the settings' macro cells
#   clock          a cell whose every output is in a clock network: clock
#                  buffers and inverters and the clock gates
#   sequential     any other cell with a register or latch
#   combinational  everything else, physical cells included
#
# Power is taken with the ports' drivers and loads alone, as sign-off's
# power check takes it: every pin carries the workload's activity, so the
# clocks add nothing to the power, and an ideal clock would only give the
# clock pins a wrong slew (on the base at TT, 0.29 mW more in all). The
# clocks are read afterwards, from the func mode's constraints with
# propagated clocks, to find the clock networks.
#
# Environment: POWER_CORNER (SS, TT or FF), POWER_DEF, POWER_SPEF,
# POWER_ACTIVITY, POWER_LIBERTY_DIR (the script's Liberty copies, which
# stand in for the kit's files of the same name), POWER_TABLE (the instance
# table to write) and the level's settings switches (SPEED_GRADE, LOW_POWER,
# OUTLINE, CACHE_ENTRIES).

source [file join [file dirname [info script]] settings.tcl]
# The constraints use the name macro_cells for instances of their own
set power_macro_cells $macro_cells

foreach name {POWER_CORNER POWER_DEF POWER_SPEF POWER_ACTIVITY POWER_LIBERTY_DIR POWER_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "power corners: $name is not set"
    }
}
set corner $::env(POWER_CORNER)
if {$corner ni {SS TT FF}} {
    error "power corners: POWER_CORNER must be SS, TT or FF, not $corner"
}
set corner_liberty {}
foreach lib $liberty_files {
    set lib [string map [list _SS_ _${corner}_] $lib]
    set copy [file join $::env(POWER_LIBERTY_DIR) [file tail $lib]]
    lappend corner_liberty [expr {[file exists $copy] ? $copy : $lib}]
}
foreach file [concat [list $::env(POWER_DEF) $::env(POWER_SPEF) $::env(POWER_ACTIVITY)] $corner_liberty] {
    if {![file exists $file] || [file size $file] == 0} {
        error "power corners: $file is missing or empty"
    }
}

# Read the layout with the corner's views
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $corner_liberty {
    read_liberty $lib
}
read_def $::env(POWER_DEF)
set spef $::env(POWER_SPEF)
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
if {$divider eq ""} {
    error "power corners: no *DIVIDER line in $spef"
}
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# Drive and load the ports as the func mode's constraints state
set ::TIMING_MODE func
read_sdc $sdc_file
foreach clock [all_clocks] {
    delete_clock $clock
}
foreach port [all_inputs] {
    catch {unset_case_analysis $port}
}

# Apply the workload's activity
# The file sets ::so::activity(PIN) to the toggle rate and the share of time
# high, and then applies them to every pin and port that it names.
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# Power of each leaf instance, before the clocks are read
set scene [sta::cmd_scene]
set powers [dict create]
set pins 0
set annotated 0
foreach inst [sta::network_leaf_instances] {
    dict set powers [get_full_name $inst] [sta::instance_power $inst $scene]
    if {[$inst liberty_cell] eq "NULL"} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        incr pins
        if {[lindex [get_property $pin activity] 2] eq "user"} {
            incr annotated
        }
    }
}
puts [format "power corners: %s, %d instances, %d of %d pins carry the workload's activity" \
    $corner [dict size $powers] $annotated $pins]

# Find the clock networks and write the table
# The macro copies carry clk to the read data through combinational arcs,
# so the macros' arcs are disabled here, and a clock network ends at a
# macro's clock pin.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach inst [sta::network_leaf_instances] {
    if {[get_property $inst ref_name] in $power_macro_cells} {
        set_disable_timing $inst
    }
}
set registers [dict create]
foreach inst [all_registers -cells] {
    dict set registers [get_full_name $inst] 1
}
set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    set lib_cell [$inst liberty_cell]
    if {$cell in $power_macro_cells} {
        set group macro
    } elseif {$lib_cell eq "NULL"} {
        set group combinational
    } else {
        set outputs 0
        set clocked 0
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {[get_property $pin direction] eq "output"} {
                incr outputs
                if {[sta::is_clock $pin]} {
                    incr clocked
                }
            }
        }
        if {$outputs > 0 && $clocked == $outputs} {
            set group clock
        } elseif {[dict exists $registers $name]} {
            set group sequential
        } else {
            set group combinational
        }
    }
    puts $table [join [list [string map {\\ {}} $name] $cell $group {*}[dict get $powers $name]] \t]
}
close $table
puts "power corners: $corner table in $::env(POWER_TABLE)"

# Placement

source [file join [file dirname [info script]] settings.tcl]

read_stage 2_pdn
read_constraints

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Scan flops
source [file join [file dirname [info script]] scan_swap.tcl]
global_connect

# Global placement
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_placement -timing_driven -routability_driven -density $place_density
save_stage 3_1_global

# Scan chains
source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect

# Spare cells, where the speed grade asks for them
if {$spare_clusters > 0} {
    source [file join [file dirname [info script]] spares.tcl]
    global_connect
}

# Buffer the ports
# The scan ports already have their buffers from the stitching, so their
# nets are held while the others get theirs.
set scan_port_nets [get_nets -of_objects [get_ports {scan_en scan_in* scan_out*}]]
set_dont_touch $scan_port_nets
buffer_ports
unset_dont_touch $scan_port_nets

# Repair and legalize
estimate_parasitics -placement
repair_design
if {$place_repair_timing} {
    # The layout mode leaves scan_en free, so setup repair would rebuild the
    # scan enable tree with inverters on the shift paths. The tree is held
    # as it stands, with the buffers that repair_design has just added for
    # slew: every net and buffer from the scan_en port down.
    set block [ord::get_db_block]
    set pending [list [[$block findBTerm scan_en] getNet]]
    set held_nets 0
    set held_buffers 0
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        $net setDoNotTouch 1
        incr held_nets
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
                continue
            }
            $inst setDoNotTouch 1
            incr held_buffers
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    puts "scan enable tree: held $held_buffers buffers and $held_nets nets during setup repair"
    repair_timing -setup -setup_margin $place_setup_margin
}
detailed_placement
check_placement -verbose
save_stage 3_place
# Write the netlist for the equivalence check, without the taps
write_verilog -remove_cells [list $tap_cell] $results_dir/3_place.v

# Settings after placement

# Clock tree
# The trunk runs on M5 and M6, whose resistance is far below the estimate
# that the platform gives clock wires.
set clock_trunk_layers M5-M6
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Timing repair
set setup_margin 10
set hold_margin 5

# Fast corner libraries
# The SRAM macros have a typical view only, so both corners read the same one.
set fast_liberty_files {}
foreach lib $liberty_files {
    lappend fast_liberty_files [string map {_SS_ _FF_} $lib]
}

# Read a saved stage at the slow and the fast corner
proc read_stage_corners {name} {
    global liberty_files fast_liberty_files results_dir dont_use_cells
    define_corners slow fast
    foreach lib $liberty_files {
        read_liberty -corner slow $lib
    }
    foreach lib $fast_liberty_files {
        read_liberty -corner fast $lib
    }
    read_db $results_dir/$name.odb
    set_dont_use $dont_use_cells
}

# Read the constraints again once the tree stands
# The port budgets count from the mean clock arrival, which the SDC only
# takes from the tree when clock_tree_built is set.
proc read_constraints_after_tree {} {
    set ::clock_tree_built 1
    read_constraints
}

# Print skew and latency at each corner
proc report_clock_tree {} {
    foreach corner {slow fast} {
        report_clock_skew -corner $corner -digits 1
        report_clock_latency -corner $corner -digits 1
    }
}

# Print worst setup and hold slack at each corner
proc report_slack {stage} {
    foreach corner {slow fast} {
        set setup [worst_slack -max -corner $corner]
        set hold [worst_slack -min -corner $corner]
        puts [format "slack %s %s: setup %.1f ps, hold %.1f ps" $stage $corner $setup $hold]
    }
    set setup_tns [total_negative_slack -max]
    set hold_tns [total_negative_slack -min]
    puts [format "slack %s: setup TNS %.1f ps, hold TNS %.1f ps" $stage $setup_tns $hold_tns]
}

# Put macro inputs on branches of their own before hold repair
# Where a macro input shares its net with other loads, hold repair can pad
# the shared stem and slow every path through it. A buffer in front of the
# macro pins alone gives the padding a branch of its own. The pins are
# named by instance and pin pattern, such as *u_ah_entry*/wd_in*.
proc branch_macro_inputs {patterns cell} {
    set block [ord::get_db_block]
    set nets {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal]} {
                continue
            }
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    dict lappend nets [$net getName] $name
                    break
                }
            }
        }
    }
    set branched 0
    dict for {net_name pins} $nets {
        set net [$block findNet $net_name]
        set others 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
                incr others
            }
        }
        if {$others == 0} {
            continue
        }
        insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name macro_branch -net_name macro_branch_net
        incr branched
    }
    puts "macro branches: [dict size $nets] nets reach [join $patterns { }], $branched of them shared and given a branch"
}

# Global route
set routing_adjustment 0.25

# Fill
# Each threshold voltage needs fill of its own implant
set fill_cells {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# Synthesis script

# Arguments
set top [lindex $argv 0]
set out_dir [lindex $argv 1]
set sdc_file [lindex $argv 2]
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir
puts "synth: $top from [llength $rtl_files] files into $out_dir"

set_thread_count 8

# Libraries from the make include, standard cells first and macros last
foreach lib [concat $::env(STD_LIBERTY) $::env(MACRO_LIBERTY)] {
    read_liberty $lib
}
read_lef {*}$::env(LEF_FILES)
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Bar the flops that have no scan twin (Q output, set and reset), the scan
# flops and the latches, so that every register can later be swapped for an
# SDFH or SDFL cell. The x1p and xp cells are barred as in the platform's
# settings, so that synthesis and layout choose from the same cells.
set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
    SDFH*_ASAP7_75t_* SDFL*_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# Keep every register of the RTL under its own name and polarity, so that
# sign-off can pair the netlist's flops with the RTL's.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n ring_rst_n}

# Optimise across module borders, but keep each cell in its module so that
# the flat netlist names it with its unit's prefix
set_keep_hierarchy -all -across

# Sources
set parameters {}
if {[info exists ::env(RTL_PARAMETERS)]} {
    foreach setting $::env(RTL_PARAMETERS) {
        lappend parameters -parameter $setting
    }
}
read_rtl -top $top {*}$parameters {*}$rtl_files

# Constraints of the functional mode
set TIMING_MODE func
read_sdc -read_dir /opt/signoff $sdc_file

# Keep the ICG of every clock-gate wrapper, also one that is always enabled
set clock_gates [get_cells -hierarchical -quiet *u_icg]
puts "synth: [llength $clock_gates] clock gates kept"
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Build
synthesize -effort high -stages $out_dir/stages

# Write
write_netlist -flat -paths $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv
report_results > $out_dir/results.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 -format end > $out_dir/endpoints.rpt
report_checks -path_count 5 > $out_dir/paths.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_self_check > $out_dir/self_check.rpt
puts "synth: wrote $out_dir/$top.v"

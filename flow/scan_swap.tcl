# Scan flop swap

# Every flop is replaced by the scan flop of the same drive and threshold
# voltage. SDFH holds the complement of D on QN just as DFFHQN does, so the
# function is unchanged. In shift it loads the complement of SI, so each
# chain inverts once per stage.
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
set refused {}

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
        if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
            lappend refused "[$inst getName] ($master_name)"
        }
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

    # Replace the instance, keeping its name, place and nets
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan_swap"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}

# Refuse flops without a scan twin
# DFFHQx4 and the set-reset flop have no scan twin in the kit, latches cannot
# shift, and falling-edge flops would need their own place in the chains, so
# synthesis must not use any of them.
if {[llength $refused] > 0} {
    error "no scan twin for [llength $refused] cells, such as [lindex $refused 0]"
}
puts "scan swap: $swapped flops replaced"

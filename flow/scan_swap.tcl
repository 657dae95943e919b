# ----------------------------------------------------------------------------
# scan_swap.tcl  Plain flops replaced by their scan twins
# ----------------------------------------------------------------------------

# Every DFFHQN becomes the SDFH of the same drive and Vt. SE joins scan_en now,
# SI is joined when the chains are stitched. Flops with an asynchronous clear
# (clock mux and reset synchronizers) have no scan twin and stay.
set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap: no net scan_en"
}

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx\d+_ASAP7_75t_} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

set swapped 0
foreach inst $flops {
    set name [$inst getName]
    regsub {^DFFHQN} [[$inst getMaster] getName] SDFH twin_name
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "scan_swap: no $twin_name for $name"
    }
    set scan_flop [odb::dbInst_create $block $twin "${name}.scan_twin"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    $scan_flop setDoNotTouch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}

# Flops left
set left [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
        dict incr left $master_name
    }
}
puts "Scan swap: $swapped flops to SDFH, left unscanned: [expr {[dict size $left] ? $left : "none"}]"

# The constraints named the plain flops' pins, which went with them, so they
# are read again for the scan twins.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc

# ----------------------------------------------------------------------------
# libraries.tcl  Kit views of the hand-off scripts
# ----------------------------------------------------------------------------

# HANDOFF_LIBERTY names the folder of the sequential libraries whose clock
# gate arcs have no when condition (see the hand-off make include). The
# other libraries are read from the platform.

set handoff_platform $::env(FLOW_HOME)/platforms/asap7
set handoff_macro    fakeram_256x128

proc handoff_require {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc handoff_lef_files {} {
    set platform $::handoff_platform
    set files [list $platform/lef/asap7_tech_1x_201209.lef]
    foreach vt {L R SL} {
        lappend files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    lappend files $platform/lef/$::handoff_macro.lef
    return $files
}

# Cells first, so that their units (ps, fF) are the session's, the SRAM last
proc handoff_liberty_files {corner} {
    set platform $::handoff_platform
    set tag [dict get {ss SS ff FF} $corner]
    set sequential [handoff_require HANDOFF_LIBERTY]
    set files {}
    foreach vt {LVT RVT SLVT} {
        lappend files $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        lappend files $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        lappend files $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        lappend files $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        lappend files $sequential/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    lappend files $platform/lib/NLDM/$::handoff_macro.lib
    return $files
}

proc handoff_read_liberty {corner} {
    foreach file [handoff_liberty_files $corner] {
        if {![file readable $file]} {
            error "cannot read $file"
        }
        read_liberty $file
    }
}

# Settings of the timer that runs the script, which the make include names
proc handoff_timer_setup {} {
    if {[info exists ::env(HANDOFF_TIMER_SETUP)] && $::env(HANDOFF_TIMER_SETUP) ne ""} {
        uplevel #0 [list source $::env(HANDOFF_TIMER_SETUP)]
    }
}

# The mode's constraints as the flow reads them, from the copy without
# driving cells, with the clock tree built
proc handoff_read_constraints {mode} {
    set file [handoff_require HANDOFF_CONSTRAINTS]/ftu_$mode.sdc
    if {![file readable $file]} {
        error "no constraints for mode $mode in $file"
    }
    set ::constraints_dir [file dirname $file]
    set ::clock_tree_built 1
    read_sdc $file
}

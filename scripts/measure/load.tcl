# ----------------------------------------------------------------------------
# load.tcl  Layout, libraries, mode and parasitics for a measurement
# ----------------------------------------------------------------------------

# Sourced by each measurement. MEASURE_DEF names the layout, MEASURE_MODE the
# constraint set (fast, slow, shift or capture), MEASURE_CORNERS the corners
# (slow, fast or both) and MEASURE_SPEF_DIR the folder holding ftu.spef.
# Whatever cannot be read ends the run with exit code 2, so that no
# measurement passes on an input it has not read.

set measure_dir [file normalize [file dirname [info script]]]
set project_dir [file normalize [file join $measure_dir .. ..]]

proc measure_abort {message} {
    puts "MEASURE-ERROR $message"
    exit 2
}

proc measure_env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        measure_abort "$name is not set"
    }
    return $default
}

# Result line, and a failure count that the measurement's exit code follows
set measure_failures 0

proc measure_result {name value unit limit ok} {
    upvar #0 measure_failures failures
    set verdict [expr {$ok ? "PASS" : "FAIL"}]
    if {!$ok} {
        incr failures
    }
    puts [format "MEASURE %s %s %s %s %s" $name $value $unit $limit $verdict]
}

proc measure_exit {} {
    upvar #0 measure_failures failures
    exit [expr {$failures ? 1 : 0}]
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set platform [measure_env FLOW_HOME]/platforms/asap7
set macro    fakeram_256x128

set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
    lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lef_files $platform/lef/$macro.lef

# Cells first, so that their units (ps, fF) are the session's, the SRAM last
proc corner_libraries {platform macro tag} {
    set files {}
    foreach vt {LVT RVT SLVT} {
        lappend files $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        lappend files $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        lappend files $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        lappend files $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    lappend files $platform/lib/NLDM/$macro.lib
    return $files
}

set corners [measure_env MEASURE_CORNERS "slow fast"]
set corner_tag(slow) SS
set corner_tag(fast) FF
foreach corner $corners {
    if {![info exists corner_tag($corner)]} {
        measure_abort "unknown corner $corner"
    }
}

foreach file $lef_files {
    if {![file readable $file]} {
        measure_abort "cannot read $file"
    }
    read_lef $file
}

# With one corner loaded, every arrival and slew that a pin reports is that
# corner's.
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    foreach file [corner_libraries $platform $macro $corner_tag($corner)] {
        if {![file readable $file]} {
            measure_abort "cannot read $file"
        }
        if {[llength $corners] > 1} {
            read_liberty -corner $corner $file
        } else {
            read_liberty $file
        }
    }
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

set measure_def [measure_env MEASURE_DEF]
if {![file readable $measure_def]} {
    measure_abort "cannot read the layout $measure_def"
}
if {[catch {read_def $measure_def} message]} {
    measure_abort "read_def $measure_def: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    measure_abort "$measure_def holds no placed design"
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Slew limits that the constraints set are recorded as they are read, as
# {value clock_path names}, with the names of the clocks or other objects.
set sdc_max_transition {}
rename set_max_transition measure_set_max_transition
proc set_max_transition {args} {
    upvar #0 sdc_max_transition limits
    set clock_path [expr {"-clock_path" in $args}]
    set words [lsearch -all -inline -not -regexp $args {^-}]
    set names {}
    foreach object [concat {*}[lrange $words 1 end]] {
        if {[catch {get_name $object} name]} {
            set name $object
        }
        lappend names $name
    }
    lappend limits [list [lindex $words 0] $clock_path $names]
    uplevel 1 [list measure_set_max_transition {*}$args]
}

set measure_mode [measure_env MEASURE_MODE none]
if {$measure_mode ne "none"} {
    set sdc_file $project_dir/constraints/ftu_$measure_mode.sdc
    if {![file readable $sdc_file]} {
        measure_abort "no constraints for mode $measure_mode"
    }
    set ::clock_tree_built 1
    set constraints_dir $project_dir/constraints
    if {[catch {read_sdc $sdc_file} message]} {
        measure_abort "read_sdc $sdc_file: $message"
    }
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The SPEF comes from parasitics.tcl, which extracts a routed layout with the
# platform's rules and estimates one that is not yet routed. ASAP7 has one
# set of rules, so both corners read the same file.
proc load_parasitics {} {
    upvar #0 corners corners
    set spef_dir [measure_env MEASURE_SPEF_DIR]
    set spef $spef_dir/ftu.spef
    if {![file readable $spef]} {
        measure_abort "cannot read $spef"
    }
    if {[llength $corners] > 1} {
        foreach corner $corners {
            if {[catch {read_spef -corner $corner $spef} message]} {
                measure_abort "read_spef $spef: $message"
            }
        }
    } elseif {[catch {read_spef $spef} message]} {
        measure_abort "read_spef $spef: $message"
    }
    set source_file $spef_dir/source.txt
    if {![file readable $source_file]} {
        measure_abort "cannot read $source_file"
    }
    set channel [open $source_file]
    puts "Parasitics: [string trim [read $channel]]"
    close $channel
}

# ----------------------------------------------------------------------------
# spef.tcl  Parasitics of the routed block at SS and FF
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] libraries.tcl]

set def_file   [handoff_require HANDOFF_DEF]
set handoff    [handoff_require HANDOFF_DIR]

foreach file [handoff_lef_files] {
    read_lef $file
}
read_def $def_file

# Via resistance per cut, in ohms, as the sign-off extraction sets it: the
# platform's via values, with V9 taking those of V8. The technology LEF
# gives none, and the extractor would count every via as a short.
foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# ASAP7 has one set of extraction rules, so the SS and FF files are the
# same extraction, as the sign-off command reads them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $handoff_platform/rcx_patterns.rules
write_spef $handoff/ftu_ss.spef.new
file copy -force $handoff/ftu_ss.spef.new $handoff/ftu_ff.spef
file rename -force $handoff/ftu_ss.spef.new $handoff/ftu_ss.spef

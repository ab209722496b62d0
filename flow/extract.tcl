# Extraction of a routed database at the slow and fast corners

# Extract with the kit's rules, scaled for each corner as sign-off does
# (capacitance 12% up at the slow corner, 12% down at the fast one), write
# PREFIX.spef and PREFIX_CORNER.spef, and read each corner's file.
proc extract_corners {prefix} {
    set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    extract_parasitics -ext_model_file $rules
    write_spef $prefix.spef
    set source [open $prefix.spef]
    set spef [read $source]
    close $source
    foreach {corner_name scale} {slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88} {
        set out [open ${prefix}_$corner_name.spef w]
        puts -nonewline $out [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $spef]
        close $out
        read_spef -corner $corner_name ${prefix}_$corner_name.spef
    }
}

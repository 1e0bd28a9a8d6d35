# Setup is judged at the slow corner and hold at both. The macro has only a typical
# view, which serves both corners under the derate that the constraints put on it.
proc read_corner_libraries {} {
    define_corners slow fast
    foreach lib $::env(SLOW_LIB_FILES) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIB_FILES) {
        read_liberty -corner fast $lib
    }
}

# The timer takes extracted parasitics only through a SPEF file, read for each corner.
proc read_extracted_parasitics {rules spef} {
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

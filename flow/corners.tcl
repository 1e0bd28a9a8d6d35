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

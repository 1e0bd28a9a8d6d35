foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
set_thread_count $::env(THREADS)
drt::check_drc -output_file $::env(DRC_REPORT)

set out $env(SYNTH_DIR)
file mkdir $out

# LIBRARIES
# The first library sets the units (ps, fF), and the macro view comes last.
foreach lib $env(SLOW_LIBS) {
    read_liberty $lib
}
read_liberty $env(MACRO_LIB)
read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) {
    read_lef $lef
}

# CELLS
# The fractional-drive cells are barred as in the kit's own flow. DFFHQx4 and DFFLQx4
# have no scan twin, so every flop must map to DFFHQN or DFFLQN for the swap to SDFH and
# SDFL. Scan flops, latches, clock gates and the asynchronous flop are not inferred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* DHL* DLL* ICG*}

# DESIGN RULES
# Registers keep their names and polarity and are neither dropped nor joined, so the RTL
# check and the equivalence job pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_flatten_separator /
set_thread_count $env(SYNTH_THREADS)

# DESIGN
read_rtl -top centaurus_te -parameter ASM_BYTES=$env(ASM_BYTES) {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SDC_FILE)

# SYNTHESIS
synthesize -stages $out/stages
write_netlist $out/centaurus_te.v

# REPORTS
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_design_area > $out/area.txt
report_estimate -path_count 4 > $out/estimate.txt
write_register_record $out/registers.tsv
foreach clock {clk_core clk_half clk_quarter clk_half_out clk_quarter_out} {
    report_checks -to [get_clocks $clock] -path_count 20 -format end > $out/endpoints_$clock.txt
    report_checks -to [get_clocks $clock] -path_count 3 > $out/paths_$clock.txt
}

set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_DIR)
set vt_tags $::env(SYNTH_VT)
set_thread_count $::env(THREADS)

# LIBRARIES
# Slow corner, standard cells first because the first library sets the units (ps, fF).
foreach file $::env(SYNTH_LIBERTY) {
    read_liberty $file
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
source $platform/setRC.tcl

# CELL CHOICE
# Flops are limited to those with a scan twin (DFFHQN to SDFH, DFFLQN to SDFL), which the scan stage swaps
# in. Scan flops and latches are not mapped, and clock gates come only from the RTL's own instances.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* SDF* DHL* DLL*}

# RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
read_rtl -top trsv {*}$::env(RTL_FILES)

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
# Port budgets count from the registers' mean clock arrival, so synthesis times the ports against an
# ideal clock.
set_clock_latency 0 [all_clocks]
# Every instantiated clock gate stays, even one that is always enabled.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# SYNTHESIS
synthesize -effort high -stages $out/stages
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/trsv.v

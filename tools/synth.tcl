# Synthesis of tce at the slow corner, run by gatesyn from the project root
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
set macros $::env(SYNTH_MACROS)
set_thread_count $::env(SYNTH_THREADS)

# Liberty at SS, the standard cells ahead of the macros (tools.mk)
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}

# wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# Cells barred. The platform's own list (tiny drives, scan flops, clock
# gates) holds, but for the one clock gate that is inferred. DFFHQx4 has no
# scan twin, so flops must map to DFFHQN, which the flow swaps for SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
              ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL}

read_rtl -top tce $::env(SYNTH_FILES)

# Registers keep their RTL names and polarity, and none is merged or
# dropped for being constant, so that the sign-off comparison with the RTL
# and the scan swap find every one of them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# clock gates from register enables
set_clock_gating -cells ICGx1_ASAP7_75t_R

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/hints
write_hints $out/hints

report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks > $out/worst_path.txt
write_register_record $out/registers.tsv
write_netlist $out/tce.v

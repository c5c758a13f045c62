set result_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
file mkdir $result_dir

# slow corner, macros last so that the cells set the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

# wire estimate from the technology
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}

# scan flops replace the plain ones in layout, and latches have no scan twin
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl*}

# registers as written, for the register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n hresetn}
set_thread_count 8

read_rtl -top gerda_imd {*}$sources
read_sdc -read_dir /opt/signoff constraints/gerda_imd.sdc

synthesize -stages $result_dir/stages

report_results > $result_dir/results.txt
report_cell_usage > $result_dir/cells.txt
report_estimate > $result_dir/estimate.txt
write_register_record $result_dir/registers.tsv
write_netlist $result_dir/gerda_imd.v

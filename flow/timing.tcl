set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(LAYOUT_DB)
set ::SIGNOFF_MODE func
read_sdc $::env(PROJECT_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

report_units
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 1 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

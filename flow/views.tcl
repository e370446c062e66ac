# Extracted views

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/clock_reports.tcl
load_stage final

# Extract once and write the SPEF of each corner; the kit has one set of extraction rules, so both carry the same values
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $out_dir/final_$corner.spef
}

# Time the functional mode on the extracted wires, one SPEF for each corner
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/final_$corner.spef
}
report_stage_timing final
report_clock_tree final_clocks
sta::redirect_file_begin $report_dir/final_hold.rpt
report_checks -path_delay min -corner fast -format full_clock_expanded -fields {slew cap} -digits 1 -group_path_count 20
sta::redirect_file_end

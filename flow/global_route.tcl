# Global routing of hfg

set ::clock_tree_built 1
source [file dirname [info script]]/backend_setup.tcl
set_propagated_clock [all_clocks]
set_backend_routing

# Route, keeping the congestion report as the map to judge.
route_without_overflow $::env(OUT).congestion.rpt -verbose

# repair on the global routes' parasitics, then route the changed nets again
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
set hold_buffers [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin 0 -max_buffer_percent 40 {*}$::env(GRT_HOLD_ARGS)
set_dont_use $hold_buffers
repair_design
detailed_placement
global_route -end_incremental
route_without_overflow $::env(OUT).congestion.rpt -verbose
check_placement -verbose
source [file dirname [info script]]/check_supply.tcl

# report the timing at both corners on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format end -digits 1
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format end -digits 1
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} \
    -digits 1 > $::env(OUT).setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(OUT).odb
write_def $::env(OUT).def

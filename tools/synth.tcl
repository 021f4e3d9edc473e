# Synthesis of hfg

source $env(FLOW_DIR)/settings.tcl
set out $env(SYNTH_OUT)
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
set_thread_count $env(THREADS)

# read the slow corner: LVT and SLVT for the logic, RVT for the cells that the RTL places, the SRAMs last
foreach vt {LVT SLVT RVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz]
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $sram_masters {
    read_liberty $lib_dir/$macro.lib
}

# bar the RVT cells, the crowded small cells, scan cells and the flop without a scan twin
set_dont_use $dont_use_cells

# Price leakage high enough that SLVT cells go only where a path needs them.
set_layout_estimate -figures [list leak_price $env(SYNTH_LEAK_PRICE)]

# Build the flop arrays (elastic buffer, tracker, in-flight copy) from registers whatever their size.
set_memory_limit 65536

read_rtl -top $design_top {*}$env(SYNTH_RTL)

# keep registers by name and polarity for the equivalence proofs
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Keep every instantiated clock gate, also one whose enable is tied high, because the forwarded
# TX clock is built from such a copy of the gated branch.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synth: [llength $clock_gates] clock gates kept"
set_dont_touch $clock_gates

synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages

# Write the netlist flat, so that the kept clock gates' cells take names joined by the flatten
# separator (u_tx_out.u_forward_gate.u_cell) like every other cell, and not the layout tool's
# hierarchy divider, which a timer reading the hand-off SPEF takes for a level of hierarchy.
write_netlist -flat $out/hfg.v
report_cell_usage > $out/cells.rpt
report_results > $out/results.rpt
report_checks -path_count 20 > $out/paths.rpt

# Design setup

source [file dirname [info script]]/settings.tcl
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# read the technology, the cells and the SRAMs
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $sram_masters {
    read_lef $platform/lef/$macro.lef
}

# A clock gate held open passes no rising edge in the timer, because the condition of its
# falling-only arc disables the default one. Read a copy of each sequential library without
# that condition, so that the registers behind such a gate are timed.
source [file dirname [info script]]/sequential_library.tcl
proc read_sequential {path} {
    read_liberty [lindex [copy_sequential_library $path $::env(LIB_COPIES)] 0]
}

# read the slow corner: LVT and SLVT for the logic, RVT for the cells that the RTL places
foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_sequential $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $sram_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# read the design
if {[info exists ::env(DB_IN)]} {
    read_db $::env(DB_IN)
} else {
    read_verilog $::env(NETLIST)
    link_design $design_top
}
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Keep the cells that the RTL places by hand (clock gates, the TX launch cell and pin buffers,
# all RVT) as they are, because repair would resize or remove them.
set_dont_touch [get_cells -filter "ref_name =~ *_ASAP7_75t_R" $hand_placed_cells]

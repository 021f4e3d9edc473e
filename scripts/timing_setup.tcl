# Timing session for the project's checks

set platform $::env(PLATFORM_DIR)
set corner $::env(CHECK_CORNER)
set corner_tag [dict get {slow SS fast FF typical TT} $corner]
set sram_masters {fakeram_256x128 fakeram7_64x256 fakeram7_64x28}

# read the technology, the cells and the SRAMs
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $sram_masters {
    read_lef $platform/lef/$macro.lef
}

# The timer passes no rising edge through a clock gate whose enable is held high, because the
# condition of its falling-only arc disables the default arc. Read the sequential libraries from
# copies without that condition, so that the forwarded TX clock's gate is timed.
source [file join [file dirname [info script]] .. flow sequential_library.tcl]
proc read_sequential {path} {
    lassign [copy_sequential_library $path $::env(CHECK_LIB_COPIES)] copy_path count
    read_liberty $copy_path
    return $count
}

# read the corner's libraries; the SRAMs have a typical view only
foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*]] 0]
    }
    set fixed [read_sequential [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_*.lib]] 0]]
    if {$fixed == 0} {
        error "timing setup: the clock gate arcs of the $vt sequential library were not found"
    }
}
foreach macro $sram_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# read the layout and the constraints
read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_TREE)] && $::env(CHECK_TREE)} {
    set clock_tree_built 1
}
read_sdc $::env(CHECK_SDC)
if {[info exists clock_tree_built]} {
    set_propagated_clock [all_clocks]
}

# read the parasitics, or estimate them from the placement
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    puts "timing setup: $corner corner, parasitics from $::env(CHECK_SPEF)"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "timing setup: $corner corner, parasitics estimated from the placement"
}

# Hand-off views of hfg

# Each timing view is written in a session with its one corner loaded, because with several the
# fast view takes the slow corner's clock-to-output. The SDC has no set_driving_cell, which would
# count the clock port's driver into every arc.
set ::clock_tree_built 1
source [file dirname [info script]]/backend_setup.tcl
set_propagated_clock [all_clocks]

switch $::env(VIEW) {
    timing {
        if {[llength $corners] != 1} {
            error "views: name one corner in CORNERS for a timing view"
        }
        set corner [lindex $corners 0]

        # Apply the timer settings that the tool set gives for the views, which keep their delay
        # calculation on the sign-off timer's.
        if {![info exists ::env(VIEW_TIMING_SETTINGS)]} {
            error "views: VIEW_TIMING_SETTINGS names no file of timer settings for the timing views"
        }
        source $::env(VIEW_TIMING_SETTINGS)
        write_timing_model -corner $corner -library_name ${design_top}_$corner -cell_name $design_top $::env(OUT)

        # Mark the view's SRAM figures as estimates below its first line, because the SRAMs have
        # a typical timing view only.
        set file [open $::env(OUT)]
        set text [read $file]
        close $file
        set split [expr {[string first "\n" $text] + 1}]
        set note "/* Timing view of $design_top at the $corner corner, written by flow/views.tcl from the final layout.\n"
        append note "   Figures that involve the SRAMs ([join $sram_masters {, }]) rest on their typical-only\n"
        append note "   timing views, derated by 10%, and are estimates. */\n"
        set text [string range $text 0 $split-1]$note[string range $text $split end]

        # Give the view the block's leakage at its corner: the standard cells' at an even duty on
        # every pin, and the SRAMs' from their typical view, which makes the sum an estimate.
        set power [sta::design_power [lindex [sta::scenes] 0]]
        set leakage [lindex $power 2]
        set sram_leakage [lindex $power 18]
        set cell_line "  cell (\"$design_top\") \{\n"
        set at [string first $cell_line $text]
        if {$at < 0} {
            error "views: no cell group for $design_top in the timing view"
        }
        set at [expr {$at + [string length $cell_line]}]
        set leakage_lines [format "    /* standard cells %.4f mW, SRAMs %.4f mW (estimate) */\n    cell_leakage_power : %.0f;\n" \
            [expr {($leakage - $sram_leakage) * 1e3}] [expr {$sram_leakage * 1e3}] [expr {$leakage * 1e12}]]
        set text [string range $text 0 $at-1]$leakage_lines[string range $text $at end]
        puts [format "views: leakage at the %s corner %.4f mW, standard cells %.4f mW" $corner [expr {$leakage * 1e3}] \
            [expr {($leakage - $sram_leakage) * 1e3}]]
        set file [open $::env(OUT) w]
        puts -nonewline $file $text
        close $file
    }
    layout {
        write_abstract_lef -bloat_occupied_layers $::env(OUT).lef
        write_verilog $::env(OUT).v
    }
    default {
        error "views: VIEW is timing or layout, not $::env(VIEW)"
    }
}

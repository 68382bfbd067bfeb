# ============================================================================
# views.tcl    Abstract and timing view of a hardened level
# ============================================================================

set_thread_count $::env(NUM_CORES)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source flow/common/checks.tcl

set design $::env(DESIGN)
set corner $::env(VIEW_CORNER)
set views  $::env(VIEW_DIR)

# One corner
# With several corners loaded, write_timing_model gives every view the slow
# corner's clock-to-output, which would hide hold at the top.
set libs [dict get {ss LIBS_WC tt LIBS_TT ff LIBS_BC} $corner]
define_corners $corner
foreach lib [concat $::env($libs) $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
}
read_db $::env(VIEW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Constraints
# The functional SDC is read without its port drivers, because the model
# would count the clock driver into every arc (25 ps on ASAP7), and without
# its case analysis, so that scan_en and scan_in keep their arcs for the
# top's shift mode.
foreach command {set_driving_cell set_case_analysis} {
    rename ::$command ::view_$command
    proc ::$command {args} {}
}
if {$::env(VIEW_SPEF) ne ""} {
    set ::clock_tree_built 1
}
read_sdc_strict $::env(SDC_FUNC)
foreach command {set_driving_cell set_case_analysis} {
    rename ::$command {}
    rename ::view_$command ::$command
}

# The model counts source latency into its arcs. A routed level brings its
# own parasitics and tree, a placed one is estimated with ideal clocks.
set_clock_latency -source 0 [all_clocks]
if {$::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
    set_propagated_clock [all_clocks]
} else {
    estimate_parasitics -placement
}

# Views
set model $views/${design}_$corner.lib
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $model

# Clock-tree paths of a level without a tree
# write_timing_model gives the clock pin of a placed level a clock-tree path
# of several hundred ps (390 ps at SS), while its arcs are written with ideal
# clocks. Under ideal clocks the top subtracts that path from every
# clock-to-output arc, which made them negative, so the paths are set to zero
# until the level has a tree and its arcs include the latency.
if {$::env(VIEW_SPEF) eq ""} {
    set handle [open $model]
    set text [read $handle]
    close $handle
    set pattern {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*(")}
    set paths [regsub -all $pattern $text {\10.00000\20.00000\3} text]
    if {$paths != 2} {
        utl::error FLW 302 "Expected two clock-tree paths in $model, found $paths."
    }
    set handle [open $model w]
    puts -nonewline $handle $text
    close $handle
}

if {$::env(VIEW_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
utl::info FLW 301 "Views of $design at $corner written from $::env(VIEW_DB)."

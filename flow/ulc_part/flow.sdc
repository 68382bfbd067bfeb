# ============================================================================
# flow.sdc    Functional SDC of the partition's layout stages
# ============================================================================
# Hold at the SRAM inputs read up to 22 ps worse on the extracted routed
# database than on the global-route estimates that were repaired with 15 ps
# of margin (run part-6: -7.4 ps at the weight banks after routing), and the
# ECO that mended it took most of an hour in detailed routing. The layout
# stages therefore repair the SRAM inputs against 10 ps more hold
# uncertainty. Sign-off reads ulc_part.func.sdc without this.
source [file join [file dirname [info script]] .. ulc_part.func.sdc]

set sram_clock_pins {}
foreach cell [get_cells -filter "ref_name =~ fakeram*" *] {
    lappend sram_clock_pins [get_pins [get_full_name $cell]/clk]
}
if {[llength $sram_clock_pins] != 3} {
    error "flow.sdc: expected three SRAM clock pins, found [llength $sram_clock_pins]"
}
set_clock_uncertainty -hold 18 $sram_clock_pins

# Each chain leaves through an AND with scan_en, which the layout stages
# leave free of case analysis. The path from scan_en through that gate to
# scan_out would then take both port budgets, 1,500 ps of a 1,250 ps cycle,
# although no mode of sign-off times it: func holds scan_en at 0 and shift
# at 1. Only its setup check is taken out.
set_false_path -setup -from [get_ports scan_en] -to [get_ports scan_out*]

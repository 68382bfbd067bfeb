# ============================================================================
# pdn.tcl    Top power grid: VDD, VDD_TRK and VSS from M1 to M9
# ============================================================================

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------
# The band's cells and the snapshot buffers are on VDD. The partitions bring
# VDD_TRK and VSS pins on their M6 straps.

add_global_connection -net VDD     -inst_pattern {.*}         -pin_pattern {^VDD$} -power
add_global_connection -net VSS     -inst_pattern {.*}         -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_TRK -inst_pattern {^u_part\d$} -pin_pattern {^VDD(_TRK)?$} -power
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_TRK

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2 and straps on M5 and M6 as in the kit's grid, and M7
# over the band. M8 and M9 carry the supplies from the bumps. The M9 straps
# are the block's supply pins.

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3   -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0   -nets {VDD VSS}

# M8 pairs VDD with VSS over the band and VDD_TRK with VSS over the
# partitions, so that no M8 strap carries a net without load below it.
# Straps of 2 um, the widest M8 allows, need 1 um of spacing on M8 and M9.
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set partition_bottoms {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ulc_part"} {
        lappend partition_bottoms [expr {[[$inst getBBox] yMin] / double($dbu)}]
    }
}
set band_height [expr {[tcl::mathfunc::min {*}$partition_bottoms] - $core_y0}]

add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0 \
    -number_of_straps [expr {int($band_height / 6.0)}] -nets {VDD VSS} -extend_to_core_ring
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset [expr {$band_height + 1.0}] \
    -nets {VDD_TRK VSS} -extend_to_core_ring
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 9.0 -offset 1.0 \
    -nets {VDD VSS VDD_TRK} -extend_to_core_ring

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Dense M7 straps cross the partitions' M6 pins and carry VDD_TRK and VSS up to
# the M8 straps.

define_pdn_grid -name partition -voltage_domains CORE -macro -cells ulc_part \
    -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0 \
    -nets {VDD_TRK VSS}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8}

# ----------------------------------------------------------------------------
# Snapshot buffers
# ----------------------------------------------------------------------------
# Own M5 straps every 1.08 um cross the buffer's M4 supply bars and rise to
# the M6 straps. The core's 5.4 um pitch left one strap of each net on the
# 8.36 um wide buffer to carry all of its current.

define_pdn_grid -name buffer -voltage_domains CORE -macro -cells fakeram7_256x32 \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid buffer -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.5 -nets {VDD VSS}
add_pdn_connect -grid buffer -layers {M4 M5}
add_pdn_connect -grid buffer -layers {M5 M6}

pdngen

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
# Rails on M1 and M2 and straps on M5 and M6 as in the kit's grid, sparse M7
# over the band, and M8 and M9 meshes of all three nets from the bumps. M9
# repeats the three nets every 7.2 um, so that every 16 um bump pad covers two
# straps of its own net. The M9 straps are the block's supply pins.

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072  -pitch 5.4  -offset 0.3   -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096  -pitch 5.4  -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 10.256 -pitch 21.6 -offset 2.0   -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 2.0    -pitch 10.8 -offset 1.0 \
    -nets {VDD VSS VDD_TRK} -extend_to_core_ring
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 0.8    -pitch 7.2  -offset 1.0 \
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
# the M8 mesh.

define_pdn_grid -name partition -voltage_domains CORE -macro -cells ulc_part \
    -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0 \
    -nets {VDD_TRK VSS}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8}

# ----------------------------------------------------------------------------
# Snapshot buffers
# ----------------------------------------------------------------------------
# Their M4 supply bars join the M5 straps that cross them.

define_pdn_grid -name buffer -voltage_domains CORE -macro -cells fakeram7_256x32 \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid buffer -layers {M4 M5}

pdngen

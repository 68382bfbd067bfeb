# ============================================================================
# ulc.upf    Power intent of the ULC block
# ============================================================================
upf_version 2.1

set_design_top ulc_top
set_scope .

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

create_supply_port VDD
create_supply_port VDD_TRK
create_supply_port VSS

create_supply_net VDD
create_supply_net VDD_TRK
create_supply_net VSS

connect_supply_net VDD     -ports VDD
connect_supply_net VDD_TRK -ports VDD_TRK
connect_supply_net VSS     -ports VSS

create_supply_set SS_AON -function {power VDD}     -function {ground VSS}
create_supply_set SS_TRK -function {power VDD_TRK} -function {ground VSS}

# ----------------------------------------------------------------------------
# Domains
# ----------------------------------------------------------------------------

create_power_domain PD_TOP -include_scope -supply {primary SS_AON}
create_power_domain PD_TRK -elements {u_part0 u_part1 u_part2 u_part3} -supply {primary SS_TRK}

# ----------------------------------------------------------------------------
# Power states
# ----------------------------------------------------------------------------
# VDD_TRK is switched on the board and is at the level of VDD when it is on.

add_port_state VDD     -state {ON 0.70}
add_port_state VDD_TRK -state {ON 0.70} -state {OFF off}
add_port_state VSS     -state {GND 0.00}

create_pst ulc_pst -supplies           {VDD VDD_TRK VSS}
add_pst_state TRK_ON  -pst ulc_pst -state {ON  ON      GND}
add_pst_state TRK_OFF -pst ulc_pst -state {ON  OFF     GND}

# ----------------------------------------------------------------------------
# Level shifters and retention
# ----------------------------------------------------------------------------

# Both rails are at the same voltage, so no crossing needs a level shifter.
set_level_shifter LS_NONE -domain PD_TRK -applies_to both -no_shift

# No retention: the trackers restart from the first snapshot after power-up.

# ----------------------------------------------------------------------------
# Isolation
# ----------------------------------------------------------------------------
# Every partition output is clamped to zero in the parent by an AND gate of the
# RTL (ulc_clamp) on VDD. The strategies name those gates bit by bit, so that
# no isolation cell is inserted. The clamps are open while their enable is
# high, which makes the isolation signals active low.

set result_cells {}
set status_cells {}
foreach part {0 1 2 3} {
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend result_cells [list u_result_clamp$part/gen_bit\[$bit\]/u_and u_part$part/res_data1\[$bit\]]
        lappend result_cells [list u_result_clamp$part/gen_bit\[[expr {$bit + 32}]\]/u_and u_part$part/res_data0\[$bit\]]
    }
    set status_ports [list part_ready snp_issue bist_done bist_fail\[0\] bist_fail\[1\] bist_fail\[2\] \
                          scan_out\[0\] scan_out\[1\] scan_out\[2\] scan_out\[3\]]
    for {set bit 0} {$bit < 10} {incr bit} {
        lappend status_cells [list u_status_clamp$part/gen_bit\[$bit\]/u_and u_part$part/[lindex $status_ports $bit]]
    }
}

# Result data, open in states ON and DRAIN
set_isolation ISO_RESULT -domain PD_TRK -applies_to outputs \
    -elements {u_part0/res_data0 u_part0/res_data1 u_part1/res_data0 u_part1/res_data1
               u_part2/res_data0 u_part2/res_data1 u_part3/res_data0 u_part3/res_data1} \
    -isolation_supply SS_AON -clamp_value 0 \
    -isolation_signal result_enable -isolation_sense low \
    -location parent -instance $result_cells

# Status, open in states CLEAR, ON, DRAIN and BIST
set_isolation ISO_STATUS -domain PD_TRK -applies_to outputs \
    -elements {u_part0/part_ready u_part0/snp_issue u_part0/bist_done u_part0/bist_fail u_part0/scan_out
               u_part1/part_ready u_part1/snp_issue u_part1/bist_done u_part1/bist_fail u_part1/scan_out
               u_part2/part_ready u_part2/snp_issue u_part2/bist_done u_part2/bist_fail u_part2/scan_out
               u_part3/part_ready u_part3/snp_issue u_part3/bist_done u_part3/bist_fail u_part3/scan_out} \
    -isolation_supply SS_AON -clamp_value 0 \
    -isolation_signal status_enable -isolation_sense low \
    -location parent -instance $status_cells

# Inputs of the partitions are driven from VDD and need no isolation.
set_isolation ISO_NONE -domain PD_TRK -applies_to inputs -no_isolation

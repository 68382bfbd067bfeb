# ============================================================================
# hold.mk    Settings of the top's hold rounds
# ============================================================================
# The hold rounds (Makefile, flow/common/eco_hold.tcl) repeat the ECO's passes
# until none of them repairs. Only the hold stage's hash counts this file.
ulc_top_HOLD_ROUNDS := 3

# A pass repairs when its worst hold slack is below 1 ps (ECO_HOLD_FLOOR):
# sign-off asks for 0 ps, and the flow's timing of the routed top read the
# same -4.4 ps as sign-off's at the endpoint that release run 8 missed (run
# top-21). Repair aims at the ECO's 6 ps (eco.mk). The delay cell is the
# buffer that repair_timing inserts for hold. Each is counted at 5 ps: two
# of them raised that endpoint by 15.2 ps at FF, timed before routing.
ulc_top_HOLD_ENV := ECO_HOLD_FLOOR=1 HOLD_DELAY_CELL=BUFx2_ASAP7_75t_R HOLD_DELAY_STEP=5 HOLD_DELAY_LIMIT=4

# The scan inputs get the sample and snapshot inputs' 8 ps more of hold
# margin (INPUT_HOLD_MARGIN, config.mk) in these rounds. On the final
# netlists after the first hold rounds, flat timing read scan_in[17] to the
# SI pin of snapshot_data[24] at -0.003 ps in shift and +0.7 ps in func at FF,
# where the flow read 6.0 ps or more and sign-off did not list it among its
# five worst paths (6.0 ps and up): flat timing counts the port budgets from
# a register near the mean clock arrival of the top's and the partitions'
# registers.
ulc_top_HOLD_ENV += INPUT_HOLD_PORTS='smp_* snp_valid snp_data* scan_in*'

# ============================================================================
# config.mk    Partition settings of the layout flow
# ============================================================================

ulc_part_ENV := SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6 PLACE_DENSITY=0.62 \
                SUPPLY_NETS='VDD_TRK VSS' \
                HOLD_MARGIN=15

# The layout stages repair the SRAM inputs with more hold margin (flow.sdc
# gives the reason).
ulc_part_FLOW_SDC := flow/ulc_part/flow.sdc

# Repair aims 20% below the slew and capacitance limits: repaired to the
# limit, 26 SE pins ended 6% over it after routing (run part-7). Each mode
# of sign-off besides func gets its own hold repair after the tree and its
# own ECO. The partition's ECO also repairs hold below 4 ps, the margin that
# flat timing takes from a block inside the top.
ulc_part_ENV += SLEW_MARGIN=20 ECO_HOLD_FLOOR=4
ulc_part_HOLD_MODES := flow/ulc_part.shift.sdc

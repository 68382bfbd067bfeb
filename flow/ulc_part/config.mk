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
# limit, 26 SE pins ended 6% over it after routing (run part-7). The ECO also
# repairs hold below 4 ps, the margin that flat timing takes from a block
# inside the top.
ulc_part_ENV += SLEW_MARGIN=20 ECO_HOLD_FLOOR=4 ECO_HOLD_MARGIN=5

# Hold passes (SDC:corners) after the tree and on the final database, and
# the ECO's passes. Shift gets passes of its own beside the functional
# repair of each stage.
ulc_part_HOLD_PASSES     := flow/ulc_part.shift.sdc:ss,ff
ulc_part_GRT_HOLD_PASSES :=
ulc_part_ECO_PASSES      := func:ss,ff flow/ulc_part.shift.sdc:ss,ff

# ============================================================================
# config.mk    Partition settings of the layout flow
# ============================================================================

ulc_part_ENV := SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6 PLACE_DENSITY=0.62 \
                SUPPLY_NETS='VDD_TRK VSS' \
                HOLD_MARGIN=15

# The layout stages repair the SRAM inputs with more hold margin (flow.sdc
# gives the reason).
ulc_part_FLOW_SDC := flow/ulc_part/flow.sdc

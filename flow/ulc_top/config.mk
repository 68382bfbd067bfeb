# ============================================================================
# config.mk    Top-level settings of the layout flow
# ============================================================================

# Signals route to M7. M8 and M9 carry only the supplies.
ulc_top_ENV := SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 PLACE_DENSITY=0.50 \
               SUPPLY_NETS='VDD VDD_TRK VSS' \
               HOLD_MARGIN=10

# Setup is repaired at placement, for the long wires out to the partitions.
ulc_top_PLACE_SCRIPT := flow/ulc_top/place.tcl

# The clock gates of the partitions and of the control clock are placed and
# joined to the tree by hand.
ulc_top_CTS_SCRIPT := flow/ulc_top/cts.tcl

# The layout stages read the functional SDC with the test ports' setup
# checks taken out (flow.sdc gives the reason).
ulc_top_FLOW_SDC := flow/ulc_top/flow.sdc

# Repair aims 20% below the slew and capacitance limits: repaired to the
# limit, 83 pins ended 35% over it after routing (run top-7).
ulc_top_ENV += SLEW_MARGIN=20 ECO_HOLD_FLOOR=0

# The ECO repairs hold to 10 ps. At 5 ps, the routing of the later passes
# left one scan input at -2.2 ps (FF) and another at -1.7 ps (SS) that the
# passes had repaired to 5 ps, and flat timing read -3.1 ps at the sample
# port registers (run top-14).
ulc_top_ENV += ECO_HOLD_MARGIN=10

# The sample and snapshot inputs get 8 ps more: flat timing counts their
# budgets from a register near the mean clock arrival of the top's and the
# partitions' registers, which lies later than the top's own, and read
# snp_valid at -0.3 ps in shift at FF where sign-off read +5.7 ps (release
# run 6). The flow lowers their minimum input delays by that much
# (read_flow_sdc in flow/common/checks.tcl).
ulc_top_ENV += INPUT_HOLD_MARGIN=8 INPUT_HOLD_PORTS='smp_* snp_valid snp_data*'

# Hold passes (SDC:corners). With both corners loaded the control clock
# took the slow corner's latency up to its clock gate at the fast corner
# too, and the tree stage repaired a false hold miss of 27 ps on every path
# into it. Hold is therefore repaired with the fast corner alone, in every
# mode, after the tree and after the global-route repair, whose sessions
# leave hold alone (cts.tcl, grt.tcl here). The ECO judges setup at SS and
# hold at FF in sessions of their own.
ulc_top_GRT_SCRIPT       := flow/ulc_top/grt.tcl
ulc_top_HOLD_PASSES      := func:ff flow/ulc_top.shift.sdc:ff flow/ulc_top.trkoff.sdc:ff
ulc_top_GRT_HOLD_PASSES  := func:ff flow/ulc_top.shift.sdc:ff flow/ulc_top.trkoff.sdc:ff
ulc_top_ECO_PASSES       := func:ss func:ff flow/ulc_top.shift.sdc:ff flow/ulc_top.trkoff.sdc:ff

# Sign-off holds the registers on the clk ports within 62.5 ps of the mean
# clock arrival. The ECO's functional pass at FF moves those more than 45 ps
# from it to a nearby leaf nearer the mean (flow/common/port_skew.tcl).
ulc_top_ENV += ECO_SKEW_CLOCK=clk ECO_SKEW_LIMIT=45 \
               ECO_SKEW_PORTS='smp_* snp_valid snp_data* snp_ready cmb_* ctrl_phase'

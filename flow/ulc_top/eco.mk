# ============================================================================
# eco.mk    Settings of the top's ECO sessions
# ============================================================================
# These follow the level's settings of config.mk on the command line of each
# ECO session, and only the ECO stage's hash counts this file.

# The ECO repairs hold to 6 ps, not to config.mk's 10 ps. In release run 7 the
# functional pass at FF found 667 endpoints under 10 ps, 367 of them staging
# paths from fill_bank to read_bank with 5 to 10 ps, and repaired them with 588
# hold buffers at 10 ps against 190 at 6 ps, in the crowded band of the
# staging banks. Sign-off asks for 0 ps; the sample and snapshot ports keep
# their 8 ps more (INPUT_HOLD_MARGIN).
ulc_top_ECO_ENV := ECO_HOLD_MARGIN=6

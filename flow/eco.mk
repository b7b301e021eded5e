# ============================================================================
# eco.mk : settings of the ECO revisions' stage
# ============================================================================

# A new path that misses the hold margin is padded this much past it (ps),
# because sign-off reads hold at the fast corner a few picoseconds below
# the layout's own timing.
export ECO_HOLD_BEYOND  = 8

# ============================================================================
# eco.mk : settings of the ECO revisions' stage
# ============================================================================

# A new path that misses the hold margin is padded this much past it (ps),
# because sign-off reads hold at the fast corner a few picoseconds below
# the layout's own timing.
export ECO_HOLD_BEYOND  = 8

# A new flop joins the clock leaf, among those of the registers of its own
# clock and gate within this distance (um), whose arrival at the slow
# corner lies nearest the mean of that clock's registers, from which the
# port budgets and the other paths of the block are counted.
export ECO_LEAF_RADIUS  = 25

# A metal-only revision routes its changed nets on these layers and the cut
# layers between them. Everything from V4 and M5 up stays as in the base.
export ECO_METAL_LAYERS = M1-M4

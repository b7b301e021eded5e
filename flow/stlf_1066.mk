# ============================================================================
# stlf_1066.mk : settings of the stlf_1066 speed grade
# ============================================================================
# Included after flow/config.mk when make runs with GRADE=stlf_1066. The
# grade is the base's RTL at a core clock of 0.9375 ns: its constraints are
# the base's with that period, and the settings below are those in which its
# implementation differs from the base's.

export SDC_FUNC         = constraints/stlf_1066_func.sdc

# The grade drops in where the base stands: its signal pins are the base's,
# taken from the base's pins stage, which must be built first; they are the
# pins of its final DEF.
export PINS_FROM        = build/place/pins.def

# Markers of the kit's deck that the ECO stage's own searches (pin jumpers
# and patch pairs) miss, each a net and a point in database units, for the
# stage to mend: none
export ECO_MARKERS      =

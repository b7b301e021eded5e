# ============================================================================
# stlf_1066.mk : settings of the stlf_1066 speed grade
# ============================================================================
# Included after flow/config.mk when make runs with GRADE=stlf_1066. The
# grade is the base's RTL at a core clock of 0.9375 ns: its constraints are
# the base's with that period, and the settings below are those in which its
# implementation differs from the base's.

export SDC_FUNC         = constraints/stlf_1066_func.sdc

# The grade drops in where the base stands: its signal pins are the base's,
# taken from the base's final DEF, which must be built first.
export PINS_FROM        = build/place/final.def

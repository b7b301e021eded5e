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

# The grade's layout is not frozen with the base, so its ECO stage takes the
# corrected pin-jumper search of flow/pin_jumpers.tcl.
export PIN_JUMPERS      = corrected

# Markers of the kit's deck at sign-off, each a net and a point in database
# units, mended by the ECO stage (run 21): the spare OAI21 spare_fwd1_10 under
# a router patch on its tied inputs (V0.M1.AUX.3).
export ECO_MARKERS      = spare_fwd1_low 177417 61424

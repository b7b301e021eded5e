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
# corrected pin-jumper search of flow/pin_jumpers.tcl, and mends the router's
# patch pairs of flow/patch_pairs.tcl, at which the kit's deck found both of
# its V0.M1.AUX.3 markers (run 21).
export PIN_JUMPERS      = corrected

# Markers of the kit's deck that the searches above miss, each a net and a
# point in database units, for the ECO stage to mend: none
export ECO_MARKERS      =

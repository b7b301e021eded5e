# ============================================================================
# picture.tcl : layout picture of a stage's DEF
# ============================================================================
# Run by openroad with QT_QPA_PLATFORM=offscreen, which draws without a
# display. PICTURE_DEF names the layout and PICTURE_PNG the picture.

foreach name {TECH_LEF CELL_LEFS MACRO_LEFS PICTURE_DEF PICTURE_PNG} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, macros and pins, without the supply grid
save_image -width 1600 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)

# =============================================================================
# eco_picture.tcl   Layout picture of a spare-cell round's nets and cells
# =============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [split [string trim [exec cat $::env(KIT_DIR)/cells_lef.txt]] "\n"] {
    read_lef $lef
}
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set die [[ord::get_db_block] getDieArea]
set microns_per_pixel [expr {[ord::dbu_to_microns [$die dx]] / $::env(PICTURE_WIDTH)}]

# The round's new nets and the spare cells on them stand out over the
# placement; every other wire is hidden.
proc draw {} {
    global microns_per_pixel
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    select -type Net -name "eco_*" -highlight 0
    select -type Inst -name "spare_*" -highlight 1
    save_image -resolution $microns_per_pixel $::env(PICTURE_PNG)
}

gui::show draw false

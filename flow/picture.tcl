# =============================================================================
# picture.tcl   Layout picture of one stage from its DEF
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

# The drawing settings exist only once the window is open.
proc draw {} {
    global microns_per_pixel
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Nets/*" visible [expr {$::env(PICTURE_NETS) eq "1"}]
    if {[info exists ::env(PICTURE_SUPPLY)] && $::env(PICTURE_SUPPLY) eq "0"} {
        gui::set_display_controls "Nets/Power" visible false
        gui::set_display_controls "Nets/Ground" visible false
    }
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible [expr {$::env(PICTURE_NETS) eq "1"}]
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution $microns_per_pixel $::env(PICTURE_PNG)
}

gui::show draw false

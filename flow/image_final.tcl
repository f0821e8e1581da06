source flow/settings.tcl
read_views
read_def $::env(DEF)

# PICTURE
# The routed layout up to M5. M6 and M7, which cross the whole block, the
# supply nets and the fill are left out, so that the channels show.
proc draw_layout {} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Layers/M6" visible false
    gui::set_display_controls "Layers/M7" visible false
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution 0.25 [file normalize $::env(IMAGE)]
}
gui::show draw_layout false

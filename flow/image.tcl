source flow/settings.tcl
read_views
read_def $::env(DEF)

# PICTURE
# The display controls only exist inside the viewer, so the drawing runs there
# without opening a window.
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
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution 0.25 [file normalize $::env(IMAGE)]
}
gui::show draw_layout false

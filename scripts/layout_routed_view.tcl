gui::fit
gui::set_display_controls "*" visible true
gui::set_display_controls "Heat Maps/*" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Misc/*" visible false
gui::set_display_controls "Rulers" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 900}] $::env(PNG)

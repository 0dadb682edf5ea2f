# Layout picture of a placed or routed vtu (make image)

# IMAGE_VIEW=cells shows the cells alone, for a database before routing.
read_db $::env(FINAL_DB)
set view [expr {[info exists ::env(IMAGE_VIEW)] ? $::env(IMAGE_VIEW) : "routed"}]
if {$view eq "cells"} {
  set shown {{Instances/*} {Misc/Instances/*}}
} elseif {$view eq "routed"} {
  set shown {{Layers/*} {Instances/*} {Nets/*} {Shape Types/*} {Misc/Instances/*}}
} else {
  error "layout image: IMAGE_VIEW must be routed or cells, not $view"
}
set commands "gui::set_display_controls {*} visible false\n"
foreach group $shown {
  append commands "[list gui::set_display_controls $group visible true]\n"
}
if {$view eq "routed"} {
  append commands "gui::set_display_controls {Nets/Power} visible false\n"
  append commands "gui::set_display_controls {Nets/Ground} visible false\n"
}
append commands "gui::fit\nsave_image -resolution 0.25 $::env(IMAGE)\ngui::hide\n"
gui::show $commands false

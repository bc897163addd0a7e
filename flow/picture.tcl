# Layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(PICTURE_DEF)

# Draw in an offscreen window, which save_image needs, without the grid
set steps {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Layers/TopMetal1" visible false
    gui::set_display_controls "Layers/TopVia1" visible false
    gui::fit
}
append steps "save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)"
gui::show $steps false
if {![file exists $::env(PICTURE_PNG)]} {
    error "picture: $::env(PICTURE_PNG) was not written"
}

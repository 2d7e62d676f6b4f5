set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag $::env(FLOW_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# The view needs a window, which opens offscreen and closes after these commands. PICTURE_HIGHLIGHT, where
# given, pairs a highlight colour with a pattern of cell names, and the picture then shows cells alone.
set highlight [expr {[info exists ::env(PICTURE_HIGHLIGHT)] ? $::env(PICTURE_HIGHLIGHT) : ""}]
gui::show {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    foreach layer $::env(PICTURE_LAYERS) {
        gui::set_display_controls "Layers/$layer" visible true
    }
    if {$highlight ne ""} {
        gui::set_display_controls "Nets/*" visible false
        gui::set_display_controls "Instances/*" visible true
        foreach {colour pattern} $highlight {
            select -type Inst -name $pattern -highlight $colour
        }
    }
    save_image -resolution 0.25 $::env(PICTURE_PNG)
} false

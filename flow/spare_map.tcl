set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag $::env(FLOW_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Cells only, with the spare cells in the first highlight colour and the ECO's own cells in the second.
gui::show {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/*" visible true
    select -type Inst -name spare_* -highlight 0
    select -type Inst -name eco_* -highlight 1
    select -type Inst -name u_csr.deadline* -highlight 1
    select -type Inst -name u_csr.overrun* -highlight 1
    save_image -resolution 0.25 $::env(PICTURE_PNG)
} false

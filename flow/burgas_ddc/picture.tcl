source flow/burgas_ddc/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)

# cells and macros without the supply straps, which would hide them
set hidden {}
foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 2.0 {*}$hidden $::env(PICTURE_PNG)

source flow/burgas_ddc/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)

# signal and clock wires over cells and macros, without the supply straps, which would hide them
save_image -resolution 6.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)

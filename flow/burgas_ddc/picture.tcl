source flow/burgas_ddc/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)
save_image -resolution 2.0 $::env(PICTURE_PNG)

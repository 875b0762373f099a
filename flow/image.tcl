source flow/common.tcl
set stage $::env(STAGE)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
# OpenROAD cannot read the layout tool's database, so the picture is drawn from the stage's DEF
read_def $build/$stage.def
save_image -width 2000 $build/$stage.png

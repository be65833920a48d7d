# Layout picture from the DEF

set stage $env(STAGE)
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS) $env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $env(RESULTS)/$stage.def

save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} $env(RESULTS)/$stage.png

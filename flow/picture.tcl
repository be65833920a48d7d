# Layout picture from the DEF

set stage $env(STAGE)
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS) $env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $env(RESULTS)/$stage.def

# Full detail by default; the README's small picture asks for a coarser resolution
set resolution 0.1
if {[info exists env(RESOLUTION)]} {
  set resolution $env(RESOLUTION)
}
set picture $env(RESULTS)/$stage.png
if {[info exists env(PICTURE)]} {
  set picture $env(PICTURE)
}
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture

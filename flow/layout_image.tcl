# Picture of a routed DEF, for the documents

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF_FILES) $::env(MACRO_LEF_FILES) $::env(IMAGE_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
save_image -width 800 $::env(IMAGE_PNG)

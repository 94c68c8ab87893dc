# LAYOUT PICTURE
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(LAYOUT_STAGE).def

# cells without nets
save_image -resolution 0.15 -display_option {Nets/* false} $::env(PICTURE)

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_def $::env(DEF)

# The rails on M1 and M2 are hidden, or they cover the cells.
save_image -width 440 -display_option {Layers/M1 false} -display_option {Layers/M2 false} $::env(IMAGE)

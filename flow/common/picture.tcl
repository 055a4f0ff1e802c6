# Layout picture from a DEF

# Read the views named by the environment
read_lef $::env(PICTURE_TECH_LEF)
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw the whole block
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)

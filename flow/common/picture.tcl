# Layout picture from a DEF

# Read the views named by the environment
read_lef $::env(PICTURE_TECH_LEF)
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw the whole block, or exactly its die when marks are to be laid over it
if {[info exists ::env(PICTURE_DIE)]} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
        expr {$value / double([$block getDefUnits])}
    }]
    save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
} else {
    save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
}

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(PARTITION_LEF)
read_def $::env(PICTURE_DEF)

# The picture shows cells, macros and pins over the die at a set scale, so that the spare clusters can be
# boxed on it. The power grid would hide the placement.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Misc/Scale bar} true} \
    $::env(PICTURE)

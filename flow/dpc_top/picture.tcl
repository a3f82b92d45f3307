set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(PARTITION_LEF)
read_def $::env(PICTURE_DEF)

# The picture shows cells, macros and pins. The power grid would hide the placement.
save_image -resolution 0.25 \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Misc/Scale bar} true} \
    $::env(PICTURE)

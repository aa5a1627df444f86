# Layout picture of the top for the run records, with the power grid, taps and
# fill hidden so that the spine's cells and wires can be seen

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_IN)

save_image -resolution $::env(IMAGE_RESOLUTION) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    $::env(IMAGE_OUT)

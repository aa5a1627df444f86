# Layout picture of a placed block, for the run records

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_IN)

# cells and macros only, without the grid, taps and end caps
save_image -resolution $::env(IMAGE_RESOLUTION) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    $::env(IMAGE_OUT)

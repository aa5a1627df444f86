# Layout picture of a level's spare groups, for the run records: the spares
# and the macros alone, without wires. The function cells are taken out of
# this session's copy of the layout, which is never written back.

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_IN)

foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}
save_image -resolution $::env(IMAGE_RESOLUTION) \
    -display_option {Nets/* false} \
    $::env(IMAGE_OUT)

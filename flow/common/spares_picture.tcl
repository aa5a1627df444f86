# Layout picture of a level's spare groups, or of the cells that
# CELL_PATTERN names, for the run records: those cells and the macros alone,
# without wires. The other cells are taken out of this session's copy of the
# layout, which is never written back.

set pattern spare_*
if {[info exists ::env(CELL_PATTERN)]} {
    set pattern $::env(CELL_PATTERN)
}

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_IN)

foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match $pattern [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}
save_image -resolution $::env(IMAGE_RESOLUTION) \
    -display_option {Nets/* false} \
    $::env(IMAGE_OUT)

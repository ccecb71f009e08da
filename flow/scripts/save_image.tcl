foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The display controls need a window, so the supply wires come off this copy
# to let the cells show.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        foreach pin [$net getBTerms] {
            odb::dbBTerm_destroy $pin
        }
    }
}
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_OUT)

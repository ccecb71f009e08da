read_db $::env(NETLIST_DB)

# Ports that the reference lacks, such as the stitched scan outputs, come off
# this copy only.
set block [ord::get_db_block]
foreach pattern $::env(NETLIST_DROP_PORTS) {
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            odb::dbBTerm_destroy $bterm
        }
    }
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)

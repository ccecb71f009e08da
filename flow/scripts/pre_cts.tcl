# Clock wires run on M5 and above, so they are estimated at M5's resistance
# rather than the platform's average for clock nets.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder gives macro clock pins a tree of their own, which clocks the
# SRAMs well ahead of the registers and costs hold buffers at every SRAM input.
# Their clock pins leave the clock net here and join the register tree once it
# is built (post_cts.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "" || ![get_property $pin is_clock]} continue
        lappend ::sram_clock_pins [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "pre cts: [llength $::sram_clock_pins] SRAM clock pins off the tree"

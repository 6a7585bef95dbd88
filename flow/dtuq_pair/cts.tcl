# SRAM clock pins off the clock net, so the tree builder sees registers only

# With the SRAMs on the net, the tree builder gives them a macro tree of their
# own, clocked well before the flops, which adds hold buffers at every SRAM
# input. post_cts.tcl hangs the pins on the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        utl::error FLW 960 "[$inst getName]/clk is on no net."
    }
    lappend ::sram_clock_pins [list $pin [$net getName]]
    $pin disconnect
}
utl::info FLW 961 "Took [llength $::sram_clock_pins] SRAM clock pins off the clock net for the tree."

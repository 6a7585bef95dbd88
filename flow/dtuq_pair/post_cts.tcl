# After the tree: SRAM clock pins onto the register tree, budgets again, then setup and hold repair

set block [ord::get_db_block]

# Leaf nets of the register tree below a net: those that clock scan flops,
# reached through buffers and an even number of inverters, never through a
# clock gate.
proc register_leaves {root} {
    set leaves {}
    set todo [list [list $root 0]]
    while {[llength $todo]} {
        set todo [lassign $todo item]
        lassign $item net inverted
        set clocks_flops 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^SDF} $master]} {
                set clocks_flops 1
            } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend todo [list [$output getNet] [expr {$inverted ^ ![string match BUF* $master]}]]
                    }
                }
            }
        }
        if {$clocks_flops && !$inverted} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# SRAM clock pins
# Each SRAM gets a leaf buffer of its own, beside its clock pin, on the net
# that feeds the leaf buffer nearest that pin. The SRAM is then clocked at the
# depth of the flops around it, with no long leaf wire.
foreach entry $::sram_clock_pins {
    lassign $entry pin root_name
    set sram [$pin getInst]
    lassign [lrange [$pin getAvgXY] 1 2] pin_x pin_y
    set nearest ""
    set best 0
    foreach leaf [register_leaves [$block findNet $root_name]] {
        set output [driver $leaf]
        if {$output eq ""} continue
        lassign [lrange [$output getAvgXY] 1 2] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    if {$nearest eq ""} {
        utl::error FLW 962 "No leaf of the register tree below $root_name for [$sram getName]."
    }
    set leaf_buffer [[driver $nearest] getInst]
    set feed [[lindex [lmap iterm [$leaf_buffer getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }] 0] getNet]
    $pin connect $feed

    # The pins face the logic, west for R0 and east for MY, and the buffer
    # goes just past the halo.
    set side [expr {($::env(SRAM_HALO) + 1.0) * ([$sram getOrient] eq "MY" ? 1 : -1)}]
    set location [list [expr {[ord::dbu_to_microns $pin_x] + $side}] [ord::dbu_to_microns $pin_y]]
    insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] \
        -load_pins [get_pins [$sram getName]/clk] -location $location \
        -buffer_name sram_clock_buffer -net_name sram_clock
    utl::info FLW 963 [format "%s/clk on a leaf buffer fed from %s, whose nearest leaf was %.1f um away." \
        [$sram getName] [$feed getName] [ord::dbu_to_microns $best]]
}
# The tree's buffers become SLVT, about 15% faster at the slow corner, which
# takes that much off the insertion delay that the top adds its own to.
set swapped 0
set todo [list [[$block findBTerm clk] getNet]]
set seen [dict create]
while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|ICG)} $master]} continue
        if {[regexp {^(BUFx[0-9]+f?)_ASAP7_75t_L$} $master -> size]} {
            $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
            incr swapped
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend todo [$output getNet]
            }
        }
    }
}
utl::info FLW 964 "$swapped clock tree buffers swapped to SLVT."

detailed_placement
estimate_parasitics -placement

# port budgets from the mean clock arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)

# setup and hold repair
# The SRAM inputs need about five hold buffers each, over the default cap of
# 20% of the cells, so the cap is raised.
repair_timing_helper -max_buffer_percent 40

# legalization
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set ::summary_stage 4_cts
source [file join [file dirname [info script]] summary.tcl]

# Scan swap and stitch, shared by both levels

# Every flop becomes its scan twin, with SE on scan_en and SI open until the
# chains are stitched after the first placement. The new cell takes the old
# name, so registers still pair with the RTL.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]

    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> edge drive vt]} continue
        set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
        if {$twin eq "NULL"} {
            utl::error FLW 930 "[$master getName] has no scan twin."
        }

        set name [$inst getName]
        set pins {}
        foreach pin {CLK D QN} {
            dict set pins $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $name]
        dict for {pin net} $pins {
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SE] connect $scan_enable
        incr swapped
    }

    set left 0
    foreach inst [$block getInsts] {
        if {[regexp {^DFF} [[$inst getMaster] getName]]} {
            incr left
        }
    }
    if {$left} {
        utl::error FLW 931 "$left flops were not swapped."
    }
    utl::info FLW 932 "Swapped $swapped flops for scan flops."
}

# Follows a net back through buffers and inverters to the pin or port that drives it.
proc net_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [$net getName]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[lindex [lmap iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set iterm
            }] 0] getNet]
        } elseif {[regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [$inst getName]/[[$driver getMTerm] getName]
        }
    }
    return ""
}

# True where a flop's output only feeds another flop's D, through buffers or
# inverters at most. A synchronizer's first stage looks like this, and a chain
# must not end there, so every such flop is kept off the chain ends.
proc feeds_one_flop {flop} {
    set net [[$flop findITerm QN] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return 0
        }
        set loads [lmap iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }]
        if {[llength $loads] != 1} {
            return 0
        }
        set load [lindex $loads 0]
        set master [[[$load getInst] getMaster] getName]
        if {[regexp {^SDF} $master]} {
            return [expr {[[$load getMTerm] getName] eq "D"}]
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return 0
        }
        set net [[lindex [lmap iterm [[$load getInst] getITerms] {
            if {![$iterm isOutputSignal]} continue
            set iterm
        }] 0] getNet]
    }
    return 0
}

# A lockup latch goes wherever a chain passes from one clock root to another.
# It is open while the flop before it is closed, which holds that flop's bit
# for the half cycle that the other clock may lag.
proc add_lockup {block flop index} {
    set master [expr {[string match SDFL* [[$flop getMaster] getName]] ? "DHLx1_ASAP7_75t_R" : "DLLx1_ASAP7_75t_R"}]
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $master] scan_lockup_$index]
    [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
    [$latch findITerm D] connect [[$flop findITerm QN] getNet]
    set net [odb::dbNet_create $block scan_lockup_out_$index]
    [$latch findITerm Q] connect $net
    lassign [$flop getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    return $net
}

# Removes what drove a port's old net once nothing else reads it.
proc remove_unread_drivers {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq ""} {
            return
        }
        set inputs [lmap iterm [$driver getITerms] {
            if {![$iterm isInputSignal]} continue
            $iterm getNet
        }]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net [lindex $inputs 0]
        if {$net eq ""} {
            return
        }
    }
}

# Stitches the scan flops of the block into chain_count chains cut from one
# serpentine walk over the die in bands of band_um, so each chain covers a
# compact band of rows. Chain c runs from scan_in[first_port + c] to
# scan_out[first_port + c]. Runs after the first global placement.
proc stitch_scan_chains {chain_count first_port {band_um 10.0}} {
    set band_height [ord::microns_to_dbu $band_um]
    set block [ord::get_db_block]

    # scan flops with their clock root, edge and place on the walk
    set flops {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^SDF([HL])} $master -> edge]} continue
        if {![$inst isPlaced]} {
            utl::error FLW 953 "[$inst getName] has no place yet; the chains follow the first global placement."
        }
        lassign [$inst getLocation] x y
        set band [expr {$y / $band_height}]
        set along [expr {$band % 2 ? -$x : $x}]
        set root [net_source [[$inst findITerm CLK] getNet]]

        # Falling-edge flops lead their clock's part of a chain, so no bit is
        # taken twice in one cycle. Flops on a clock derived inside the block
        # lead the chain, so that it ends on a flop of a clock port and its
        # scan output needs no crossing in functional use.
        set order [expr {$edge eq "L" ? 0 : 1}]
        set derived [expr {[string first / $root] >= 0 ? 0 : 1}]
        lappend flops [list $root $order $band $along $inst $derived]
    }
    set flops [lsort -index 3 -integer $flops]
    set flops [lsort -index 2 -integer $flops]
    set total [llength $flops]
    if {$total < $chain_count} {
        utl::error FLW 950 "Only $total scan flops for $chain_count chains."
    }

    # cut the walk into chains that differ by one flop at most
    set chains {}
    set start 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set end [expr {($chain + 1) * $total / $chain_count}]
        set members [lrange $flops $start [expr {$end - 1}]]
        set members [lsort -index 5 -integer [lsort -index 0 [lsort -index 1 -integer $members]]]
        lappend chains [lmap member $members { lindex $member 4 }]
        set start $end
    }

    # keep a flop that feeds only another flop off each chain end
    set moved 0
    set chains [lmap chain $chains {
        if {[feeds_one_flop [lindex $chain end]]} {
            for {set i [expr {[llength $chain] - 2}]} {$i >= 0} {incr i -1} {
                if {![feeds_one_flop [lindex $chain $i]]} break
            }
            if {$i < 0} {
                utl::error FLW 951 "No flop of a chain can end it."
            }
            set last [lindex $chain $i]
            set chain [concat [lreplace $chain $i $i] [list $last]]
            incr moved
        }
        set chain
    }]

    # stitch
    set lockups 0
    set report {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set port_index [expr {$first_port + $chain}]
        set members [lindex $chains $chain]
        set net [[$block findBTerm "scan_in\[$port_index\]"] getNet]
        set previous ""
        foreach flop $members {
            if {$previous ne "" && [net_source [[$previous findITerm CLK] getNet]] ne [net_source [[$flop findITerm CLK] getNet]]} {
                set net [add_lockup $block $previous $lockups]
                incr lockups
            }
            [$flop findITerm SI] connect $net
            set net [[$flop findITerm QN] getNet]
            set previous $flop
        }
        set port [$block findBTerm "scan_out\[$port_index\]"]
        set old [$port getNet]
        $port connect $net
        remove_unread_drivers $old
        lappend report "chain $chain: [llength $members] flops, scan_in\[$port_index\] to scan_out\[$port_index\]"
    }

    # Latches made here have no supply yet.
    if {$lockups} {
        global_connect
    }

    set sizes [lmap chain $chains { llength $chain }]
    utl::info FLW 952 "Stitched $total scan flops into $chain_count chains of [tcl::mathfunc::min {*}$sizes] to [tcl::mathfunc::max {*}$sizes], with $lockups lockup latches; $moved chain ends moved off a flop that feeds only a flop."
    set out [open [file join $::env(REPORTS_DIR) scan_chains.rpt] w]
    puts $out [join $report \n]
    close $out
}

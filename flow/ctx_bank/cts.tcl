# ctx_bank clock tree

source flow/ctx_bank/load.tcl

# SRAM clock pins off the tree
# The tree builder would put the five SRAMs on a macro tree of their own and
# clock them well apart from the registers, so they join the register tree
# after it is built.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend sram_clocks $inst [$pin getNet]
    $pin disconnect
}

# tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew

# SRAM clock pins onto the tree beside the nearest leaf of their own gated branch
proc tree_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ![regexp {^(BUF|CKINV|INV)} [$master getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets {*}[tree_nets [$output getNet]]
            }
        }
    }
    return $nets
}

proc drives_registers {net} {
    foreach iterm [$net getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

foreach {sram root} $sram_clocks {
    set pin [$sram findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e12
    foreach net [tree_nets $root] {
        if {![drives_registers $net]} continue
        set driver [[$net getFirstOutput] getInst]
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf of the tree on [$root getName] for [$sram getName]"
    }

    # An SRAM clock pin weighs as much as a dozen flops, so on a leaf it came
    # about 30 ps after the registers, which costs hold buffers at all its
    # inputs. It goes on the net that feeds the leaf buffer instead.
    set leaf_buffer [[$best getFirstOutput] getInst]
    foreach iterm [$leaf_buffer getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set best [$iterm getNet]
        }
    }
    $pin connect $best
    puts [format "%s clock from %s, %.1f um away" [$sram getName] [$best getName] \
        [ord::dbu_to_microns $best_distance]]
}

detailed_placement
check_placement -verbose

# tree report
estimate_parasitics -placement
report_clock_skew -digits 1
foreach corner {slow fast} {
    puts [format "mean clock arrival at %s: %.1f ps" $corner [mean_clock_arrival clk $corner]]
}

global_connect
write_def $::env(DEF_OUT)
write_verilog $::env(NETLIST_OUT)

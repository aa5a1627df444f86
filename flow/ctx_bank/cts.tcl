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
    -max_skew $clock_max_skew -max_slew $clock_leaf_slew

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

set sram_count 0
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

    # An SRAM clock pin weighs as much as a dozen flops. On a leaf it came
    # about 30 ps after the registers, which costs hold buffers at all its
    # inputs, and on the net above the leaf it slowed the edges at every leaf
    # buffer there to 81 ps at TT. It gets a buffer of its own instead, beside
    # the one that drives the leaf buffer and fed from the same net, so it is
    # clocked at the same level as the leaf buffers and loads none of them.
    set leaf_buffer [[$best getFirstOutput] getInst]
    set branch_buffer [[[$leaf_buffer findITerm A] getNet] getFirstOutput]
    set branch_buffer [$branch_buffer getInst]
    if {![string match BUF* [[$branch_buffer getMaster] getName]]} {
        error "[$sram getName]: the leaf buffer [$leaf_buffer getName] has no buffer above it"
    }
    set feed [[$branch_buffer findITerm A] getNet]
    set name clkbuf_sram_[incr sram_count]
    set buffer [odb::dbInst_create $block [$branch_buffer getMaster] $name]
    set net [odb::dbNet_create $block clknet_sram_$sram_count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation {*}[$branch_buffer getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "%s clock from %s beside %s, leaf %.1f um away" [$sram getName] $name \
        [$branch_buffer getName] [ord::dbu_to_microns $best_distance]]
}

# nets above the leaves
set leaf_feed [[ord::get_db] findMaster $clock_leaf_feed_buffer]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
    if {[[[$driver getInst] getMaster] getName] ni $clock_buffers} continue
    set leaves 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [string match clkbuf_leaf_* [[$iterm getInst] getName]]} {
            incr leaves
        }
    }
    if {$leaves > $clock_leaf_fanout} {
        [$driver getInst] swapMaster $leaf_feed
        puts [format "%s feeds %d leaf buffers on %s, now %s" [[$driver getInst] getName] $leaves \
            [$net getName] $clock_leaf_feed_buffer]
    }
}

# long tree nets
# Asking the tree builder for a stronger root buffer made it build a different
# tree with slower edges, so only the drivers of the long nets are swapped.
set strong [[ord::get_db] findMaster $clock_long_net_buffer]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[ord::dbu_to_microns $span] > $clock_long_net} {
        [$driver getInst] swapMaster $strong
        puts [format "%s drives %s across %.1f um, now %s" [[$driver getInst] getName] \
            [$net getName] [ord::dbu_to_microns $span] $clock_long_net_buffer]
    }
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

# Clock trunk along the spine, taps, and the leaf trees behind them
#
# The trunk is an H-tree in one dimension. The entry buffer takes clk down the
# middle channel to the die's centre, two centre buffers take it 184 um
# either way along the spine to the half buffers, and those 92 um on to a
# column buffer at each bank column. A column buffer drives the two bank clock
# pins of its column and the top's branch for that column: a pad chain and
# two taps. Each tap drives the clock gates of its slice of the spine and one
# buffer for the slice's free-running flops. The tree builder builds the leaf
# trees below the gates and those buffers only.

set block [ord::get_db_block]
set clk_port [$block findBTerm clk]
set clk_net [$clk_port getNet]

proc microns {dbu} {
    ord::dbu_to_microns $dbu
}

# A clock buffer or inverter placed at (x, y) um, fed from input_net; returns
# its output net.
proc clock_buffer {name master x y input_net} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "no cell $master"
    }
    set inst [odb::dbInst_create $block $cell $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {[ord::microns_to_dbu $x] - [$cell getWidth] / 2}] \
        [expr {[ord::microns_to_dbu $y] - [$cell getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $net
}

proc centre_of {box} {
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# sinks, found on the clock net
set bank_pins {}
set gate_pins {}
set flop_pins {}
foreach iterm [$clk_net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend bank_pins $iterm
    } elseif {[string match ICG* [$master getName]]} {
        lappend gate_pins $iterm
    } elseif {[$iterm isClocked]} {
        lappend flop_pins $iterm
    } else {
        error "unexpected cell on clk: [$inst getName] ([$master getName])"
    }
}
if {[llength $bank_pins] != 8} {
    error "expected eight bank clock pins on clk, found [llength $bank_pins]"
}
puts "clk sinks: [llength $bank_pins] bank pins, [llength $gate_pins] clock gates, [llength $flop_pins] free-running flops"
foreach iterm [concat $bank_pins $gate_pins $flop_pins] {
    $iterm disconnect
}

# clock gates cloned by location
# A gate whose registers spread along the spine gets a copy for each stretch
# of gate_span um, placed at the middle of its registers, so that no gated
# branch needs a deep tree of its own. The copies share the gate's enable and
# test enable.
proc spread_groups {pins span} {
    set sorted [lsort -real -index 0 [lmap iterm $pins {
        lassign [$iterm getAvgXY] found x y
        list [microns $x] [microns $y] $iterm
    }]]
    set groups {}
    set group {}
    foreach entry $sorted {
        if {[llength $group] && [lindex $entry 0] - [lindex $group 0 0] > $span} {
            lappend groups $group
            set group {}
        }
        lappend group $entry
    }
    lappend groups $group
    return $groups
}

proc place_at_middle {inst entries} {
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $entries {
        set sum_x [expr {$sum_x + [lindex $entry 0]}]
        set sum_y [expr {$sum_y + [lindex $entry 1]}]
    }
    set count [llength $entries]
    set master [$inst getMaster]
    $inst setLocation [expr {[ord::microns_to_dbu [expr {$sum_x / $count}]] - [$master getWidth] / 2}] \
        [expr {[ord::microns_to_dbu [expr {$sum_y / $count}]] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

set clones 0
foreach clock_pin $gate_pins {
    set gate [$clock_pin getInst]
    set gated [[$gate findITerm GCLK] getNet]
    set pins [lmap iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }]
    set groups [spread_groups $pins $gate_span]
    place_at_middle $gate [lindex $groups 0]
    for {set i 1} {$i < [llength $groups]} {incr i} {
        set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy_$i]
        set net [odb::dbNet_create $block [$gated getName]_copy_$i]
        $net setSigType CLOCK
        foreach pin {ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$copy findITerm GCLK] connect $net
        foreach entry [lindex $groups $i] {
            set iterm [lindex $entry 2]
            $iterm disconnect
            $iterm connect $net
        }
        place_at_middle $copy [lindex $groups $i]
        lappend gate_pins [$copy findITerm CLK]
        incr clones
    }
    if {[llength $groups] > 1} {
        puts [format "%s: %d registers over %d stretches" [$gate getName] [llength $pins] [llength $groups]]
    }
}
puts "clock gates: [llength $gate_pins], $clones of them copies"

# banks by column, each column with its lower and upper bank
set by_x {}
foreach iterm $bank_pins {
    lassign [$iterm getAvgXY] found x y
    dict lappend by_x [expr {round([microns $x])}] $iterm
}
if {[dict size $by_x] != 4} {
    error "expected four bank columns, found [dict size $by_x]"
}
set column_xs {}
set column_pins {}
foreach key [lsort -integer [dict keys $by_x]] {
    set pins [dict get $by_x $key]
    if {[llength $pins] != 2} {
        error "bank column at $key um has [llength $pins] clock pins"
    }
    lassign [[lindex $pins 0] getAvgXY] found x y
    lappend column_xs [microns $x]
    lappend column_pins $pins
}

# spine, between the banks' port edges
set spine_y0 0
set spine_y1 1e12
foreach iterm $bank_pins {
    set box [[$iterm getInst] getBBox]
    if {[[$iterm getInst] getOrient] eq "MX"} {
        set spine_y1 [expr {min($spine_y1, [microns [$box yMin]])}]
    } else {
        set spine_y0 [expr {max($spine_y0, [microns [$box yMax]])}]
    }
}
set spine_middle [expr {($spine_y0 + $spine_y1) / 2}]
set centre_x [expr {([lindex $column_xs 0] + [lindex $column_xs 3]) / 2}]
set column_step [expr {([lindex $column_xs 3] - [lindex $column_xs 0]) / 3}]

# entry, in the channel's rows below the pin, and a repeater halfway down the
# channel
proc stack_middle {stack} {
    set boxes {}
    foreach row [[ord::get_db_block] getRows] {
        if {[string match clock_${stack}_row_* [$row getName]]} {
            lappend boxes [$row getBBox]
        }
    }
    if {![llength $boxes]} {
        error "no clock $stack rows: the floorplan was made for another clock structure"
    }
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    microns [expr {($y0 + $y1) / 2}]
}
set pin_box [lindex [[lindex [$clk_port getBPins] 0] getBoxes] 0]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set entry [clock_buffer clk_entry $entry_buffer $pin_x [stack_middle entry] $clk_net]
set feed $entry
set trunk_nets [list $entry]
if {$channel_repeater} {
    set feed [clock_buffer clk_channel $entry_buffer $pin_x [stack_middle repeater] $entry]
    lappend trunk_nets $feed
}

# trunk
# A BUFx24 at SS reaches 92 um of wire with an edge well under the limit, but
# not 184 um, so the way from the centre to each half buffer has a repeater
# halfway.
set centre [clock_buffer clk_centre $trunk_buffer $centre_x $spine_middle $feed]
lappend trunk_nets $centre
foreach {side sign} {west -1 east 1} {
    set middle [clock_buffer clk_middle_$side $trunk_buffer [expr {$centre_x + $sign * $column_step / 2}] \
        $spine_middle $centre]
    set half($side) [clock_buffer clk_half_$side $trunk_buffer [expr {$centre_x + $sign * $column_step}] \
        $spine_middle $middle]
    lappend trunk_nets $middle $half($side)
}

# columns: bank pins and the top's branch
set tap_xs {}
set tap_nets {}
set pad_chains {}
for {set k 0} {$k < 4} {incr k} {
    set x [lindex $column_xs $k]
    set side [expr {$k < 2 ? "west" : "east"}]
    set column [clock_buffer clk_column_$k $column_buffer $x $spine_middle $half($side)]
    lappend trunk_nets $column
    foreach iterm [lindex $column_pins $k] {
        $iterm connect $column
    }

    # The top's branch has a buffer of its own beside the column buffer, so
    # that the bank pins' net carries no taps.
    set branch [clock_buffer clk_branch_$k $column_buffer $x $spine_middle $half($side)]
    lappend trunk_nets $branch
    set feed $branch
    set chain {}
    for {set p 1} {$p <= $pad_stages} {incr p} {
        set feed [clock_buffer clk_pad_${k}_$p $pad_buffer $x $spine_middle $feed]
        lappend chain $feed
    }
    dict set pad_chains $k $chain
    for {set t 0} {$t < $taps_per_column} {incr t} {
        set tap_x [expr {$x + ($t + 0.5 - $taps_per_column / 2.0) * $column_step / $taps_per_column}]
        set tap [clock_buffer clk_tap_${k}_$t $tap_buffer $tap_x $spine_middle $feed]
        lappend tap_xs $tap_x
        lappend tap_nets $tap
    }
}

# A sink belongs to the tap nearest to it along the spine.
proc nearest_tap {x} {
    set best 0
    for {set i 1} {$i < [llength $::tap_xs]} {incr i} {
        if {abs([lindex $::tap_xs $i] - $x) < abs([lindex $::tap_xs $best] - $x)} {
            set best $i
        }
    }
    return $best
}

foreach iterm $gate_pins {
    lassign [$iterm getAvgXY] found x y
    $iterm connect [lindex $tap_nets [nearest_tap [microns $x]]]
}

# free-running flops: one group buffer for each tap's slice, at the flops' centre
set groups {}
foreach iterm $flop_pins {
    lassign [$iterm getAvgXY] found x y
    dict lappend groups [nearest_tap [microns $x]] $iterm
}
set leaf_nets {}
dict for {index pins} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + [microns $x]}]
        set sum_y [expr {$sum_y + [microns $y]}]
    }
    set count [llength $pins]
    set net [clock_buffer clk_free_$index $group_buffer [expr {$sum_x / $count}] [expr {$sum_y / $count}] \
        [lindex $tap_nets $index]]
    foreach iterm $pins {
        $iterm connect $net
    }
    lappend leaf_nets $net
    puts [format "free-running group %d: %d flops" $index $count]
}

foreach iterm $gate_pins {
    set output [[$iterm getInst] findITerm GCLK]
    lappend leaf_nets [$output getNet]
}

# A tap that no sink is nearest to goes again, with its net.
set used_taps {}
foreach net $tap_nets {
    if {[llength [$net getITerms]] > 1} {
        lappend used_taps $net
        continue
    }
    set tap [[$net getFirstOutput] getInst]
    puts [format "%s: no sink is nearest to it, removed" [$tap getName]]
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $net
}
set tap_nets $used_taps
foreach net $tap_nets {
    puts [format "%s: %d sinks" [$net getName] [llength [$net getITerms]]]
}

# trunk wiring
create_ndr -name clock_trunk {*}$trunk_rule
foreach net [concat [list $clk_net] $trunk_nets {*}[dict values $pad_chains] $tap_nets] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# The trunk stays where it is legalized: later stages move no trunk cell.
detailed_placement
foreach net [concat $trunk_nets $tap_nets] {
    set driver [[$net getFirstOutput] getInst]
    $driver setPlacementStatus LOCKED
    lassign [$driver getLocation] x y
    puts [format "%s at (%.1f %.1f)" [$driver getName] [microns $x] [microns $y]]
}

# leaf trees
# The tree builder builds below the taps too, so that it balances the gated
# branches of a slice against each other and against the free-running group.
clock_tree_synthesis -clk_nets [lmap net [concat $leaf_nets $tap_nets] {$net getName}] \
    -buf_list $clock_buffers -max_skew $clock_max_skew -no_tree_balance

# feeders of the leaves
# A tree net that feeds several leaf buffers gets a BUFx16f as its driver: a
# BUFx6f that fed five leaves of one gate's tree left 63.5 ps at their inputs
# at SS.
set feeder [[ord::get_db] findMaster $clock_feeder_buffer]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
    set buffers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
            incr buffers
        }
    }
    if {$buffers >= $clock_feeder_fanout} {
        [$driver getInst] swapMaster $feeder
    }
}

detailed_placement
check_placement -verbose

# levels from clk to every sink
proc sink_levels {net level} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|ICG|HB)} $master]} {
            sink_levels [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet] \
                [expr {$level + 1}]
        } else {
            dict set ::sink_level [$inst getName] $level
        }
    }
}

proc registers_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend found {*}[registers_below [[$inst findITerm Y] getNet]]
        } elseif {[$iterm isClocked]} {
            lappend found [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
    return $found
}

# group balance
# The tree builder balances each tree it builds, but not the gated branches of
# a tap against its free-running group: a group of a few free flops came out
# 95 ps before the top's mean at SS. A group whose registers are early by more
# than the tolerance gets a delay buffer in each round, as long as its deepest
# register's level leaves room: behind a clock gate, so that it stands still
# while the gate is closed (in front of the gates, 121 of them drew 0.44 mW of
# the top's 4.08 mW at idle in release 1.1), or in front of a free group's
# buffer.
proc group_roots {} {
    set roots {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            lappend roots [list $inst CLK GCLK]
        } elseif {[string match clk_free_* [$inst getName]]} {
            lappend roots [list $inst A Y]
        }
    }
    return $roots
}

proc enable_from_port {enable} {
    foreach start [get_fanin -to $enable -startpoints_only -flat] {
        set name [get_full_name $start]
        if {[string first / $name] < 0 || [regexp {^u_bank[0-9]+/} $name]} {
            return 1
        }
    }
    return 0
}

for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    read_sdc_with_tree
    set ::sink_level {}
    sink_levels $clk_net 0
    set groups {}
    set sum 0.0
    set count 0
    foreach root [group_roots] {
        lassign $root inst input output
        set registers [registers_below [[$inst findITerm $output] getNet]]
        if {![llength $registers]} continue
        set group_sum 0.0
        set deepest 0
        foreach pin $registers {
            set group_sum [expr {$group_sum + [pin_arrival $pin slow]}]
            set deepest [expr {max($deepest, [dict get $::sink_level [file dirname $pin]])}]
        }
        lappend groups [list $inst $input [expr {$group_sum / [llength $registers]}] $deepest]
        set sum [expr {$sum + $group_sum}]
        incr count [llength $registers]
    }
    set target [expr {$sum / $count}]
    set inserted 0
    foreach group $groups {
        lassign $group inst input mean deepest
        set deficit [expr {$target - $mean}]
        if {$deficit <= max($group_tolerance, $balance_step / 2.0)} continue
        if {$deepest >= $max_levels} {
            puts [format "%s: %.1f ps early, no level left" [$inst getName] $deficit]
            continue
        }
        # A small group far from the mean needs several stages, which one
        # round at a time did not reach in four rounds (m_axi_rready, 30 ps
        # early after four).
        set stages [expr {min(max(1, round($deficit / $balance_step)), $max_levels - $deepest)}]
        # Behind a gate the delay stands still while the gate is closed, but it
        # leaves the gate's own clock early. A gate keeps the delay in front
        # when its enable has little setup slack to give (a port into the AXI
        # output gate missed by 13.4 ps with it behind), or when the enable
        # comes from a port of the top or of a bank, whose budget counts from
        # the mean arrival (a bank's read request into its slot gate took
        # 598.9 ps of the 580 ps budget with it behind).
        set behind [string match ICG* [[$inst getMaster] getName]]
        if {$behind} {
            set enable [get_pins [$inst getName]/ENA]
            set enable_slack [get_property $enable slack_max]
            set from_port [enable_from_port $enable]
            if {$from_port || $enable_slack eq ""
                    || $enable_slack - $stages * $balance_step < $gate_enable_reserve} {
                set behind 0
            }
            puts [format "%s: %.1f ps early, enable slack %s ps%s, %d stages %s the gate" [$inst getName] \
                $deficit $enable_slack [expr {$from_port ? " from a port" : ""}] $stages \
                [expr {$behind ? "behind" : "in front of"}]]
        }
        lassign [$inst getLocation] x y
        for {set stage 0} {$stage < $stages} {incr stage} {
            if {$behind} {
                insert_buffer -buffer_cell $balance_buffer -net [[$inst findITerm GCLK] getNet] \
                    -location [list [microns $x] [microns $y]] -buffer_name clk_balance -net_name clk_balance_net
            } else {
                insert_buffer -buffer_cell $balance_buffer -load_pins [list [$inst getName]/$input] \
                    -location [list [microns $x] [microns $y]] -buffer_name clk_balance -net_name clk_balance_net
            }
            incr inserted
        }
    }
    puts [format "group balance round %d: mean %.1f ps at SS, %d groups, %d delay buffers added" \
        $round $target [llength $groups] $inserted]
    if {!$inserted} break
    detailed_placement
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clk_balance* [$inst getName]]} {
        [[$inst findITerm A] getNet] setSigType CLOCK
        [[$inst findITerm Y] getNet] setSigType CLOCK
    }
}

# alignment
# The pad chains set the top's mean arrival against the banks' registers.
# Each round measures both at SS and adds or takes away pads in every column.
proc bank_register_mean {corner} {
    set sum 0.0
    set banks [get_cells -filter "ref_name == ctx_bank" *]
    foreach bank $banks {
        set pin [get_full_name $bank]/clk
        set sum [expr {$sum + [pin_arrival $pin $corner] + [bank_insertion $pin $corner]}]
    }
    expr {$sum / [llength $banks]}
}

proc pad_delay {corner} {
    expr {[pin_arrival clk_pad_0_1/Y $corner] - [pin_arrival clk_pad_0_1/A $corner]}
}
set step ""

proc add_pad {k} {
    set chain [dict get $::pad_chains $k]
    set feed [expr {[llength $chain] ? [lindex $chain end] : [[[[ord::get_db_block] findInst clk_branch_$k] findITerm Y] getNet]}]
    set taps [lmap iterm [$feed getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }]
    set driver [[$feed getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set net [clock_buffer clk_pad_${k}_[expr {[llength $chain] + 1}] $::pad_buffer \
        [microns $x] [microns $y] $feed]
    foreach iterm $taps {
        $iterm disconnect
        $iterm connect $net
    }
    assign_ndr -ndr clock_trunk -net [$net getName]
    dict lappend ::pad_chains $k $net
}

proc remove_pad {k} {
    set chain [dict get $::pad_chains $k]
    if {![llength $chain]} {
        error "column $k has no pad left to take away"
    }
    set net [lindex $chain end]
    set pad [[$net getFirstOutput] getInst]
    set feed [[$pad findITerm A] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $feed
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $net
    dict set ::pad_chains $k [lrange $chain 0 end-1]
}

for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    read_sdc_with_tree
    set top_mean [mean_clock_arrival clk slow]
    set bank_mean [bank_register_mean slow]
    set gap [expr {$bank_mean - $top_mean}]
    if {[llength [dict get $pad_chains 0]]} {
        set step [pad_delay slow]
    } elseif {$step eq ""} {
        set step $pad_step_estimate
    }
    puts [format "alignment round %d: top %.1f ps, banks %.1f ps, gap %+.1f ps, %d pads of %.1f ps a column" \
        $round $top_mean $bank_mean $gap [llength [dict get $pad_chains 0]] $step]
    if {abs($gap) <= $clock_align_tolerance} break
    set change [expr {round($gap / $step)}]
    # A pad adds a level to every register of the top, so pads go in only as
    # far as the deepest register stays within max_levels. The group balance
    # above has taken registers to max_levels already.
    if {$change > 0} {
        set ::sink_level {}
        sink_levels $clk_net 0
        set deepest [tcl::mathfunc::max {*}[dict values $::sink_level]]
        if {$deepest + $change > $max_levels} {
            puts [format "alignment: %d pads asked for, %d levels left below the deepest register" \
                $change [expr {$max_levels - $deepest}]]
            set change [expr {max(0, $max_levels - $deepest)}]
        }
    }
    if {$change == 0} break
    for {set k 0} {$k < 4} {incr k} {
        for {set i 0} {$i < abs($change)} {incr i} {
            if {$change > 0} {
                add_pad $k
            } else {
                remove_pad $k
            }
        }
    }
    detailed_placement
}
foreach net [concat {*}[dict values $pad_chains]] {
    [[$net getFirstOutput] getInst] setPlacementStatus LOCKED
}
check_placement -verbose

# levels from clk to every sink
set ::sink_level {}
sink_levels $clk_net 0
set level_counts {}
foreach level [dict values $::sink_level] {
    dict incr level_counts $level
}
puts "sinks by levels from clk: [lsort -integer -stride 2 $level_counts]"

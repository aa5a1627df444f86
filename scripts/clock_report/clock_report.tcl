# The top's clock tree, repair buffers and hold causes, one session a step

# The step and corner come from the make include: layout (the final layout at
# SS or FF), hold (the layout after the tree at FF) or power (the final
# netlists in the idle window at TT). Every table goes to a CSV in OUT_DIR.
set step $::env(STEP)
set out_dir $::env(OUT_DIR)
set corner $::env(CORNER)

proc need_file {path} {
    if {![file exists $path] || [file size $path] == 0} {
        error "missing or empty input: $path"
    }
    return $path
}

proc write_csv {name header rows} {
    set channel [open [file join $::out_dir $name] w]
    puts $channel [join $header ,]
    foreach row $rows {
        puts $channel [join $row ,]
    }
    close $channel
}

proc read_csv {name} {
    set channel [open [need_file [file join $::out_dir $name]]]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    set header [split [lindex $lines 0] ,]
    set rows {}
    foreach line [lrange $lines 1 end] {
        set row {}
        foreach key $header value [split $line ,] {
            dict set row $key $value
        }
        lappend rows $row
    }
    return $rows
}

# instance names of one stage's DEF, read from its components
proc stage_instances {def} {
    set channel [open [need_file $def]]
    set names [dict create]
    set inside 0
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            set inside [string match "COMPONENTS *" $line]
            continue
        }
        if {[string match "END COMPONENTS*" $line]} break
        if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
            dict set names [string map {\\ {}} $name] $master
        }
    }
    close $channel
    if {![dict size $names]} {
        error "$def lists no components"
    }
    return $names
}

# cell kinds by master
proc is_buffer {master} { regexp {^(BUF|HB)} $master }
proc is_inverter {master} { regexp {^(INV|CKINV)} $master }
proc is_clock_gate {master} { regexp {^ICG} $master }
proc is_register {master} { regexp {^(SDF|DFF)} $master }

# A gate's RTL instance with the indices of generate loops folded, as the
# power figures name it
proc gate_kind {name} {
    set name [string map {\\ {}} $name]
    regsub {\.u_cell$} $name {} name
    regsub -all {\[\d+\]} $name {[*]} name
    return $name
}

# mean of the early and late arrival of the rising clock at a pin, in ps
proc clock_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($late) > 1e20} {
        error "no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc load_libraries {} {
    foreach lef $::env(LEF_FILES) {
        read_lef [need_file $lef]
    }
    foreach lib $::env(LIB_FILES) {
        read_liberty [need_file $lib]
    }
}

switch $step {
    layout {
        load_libraries
        read_db [need_file $::env(LAYOUT_IN)]
        read_spef [need_file $::env(SPEF)]
        set ::clock_tree_built 1
        read_sdc [need_file $::env(SDC_FILE)]
        set_propagated_clock [all_clocks]
        source flow/thermal_ctx/timing.tcl
        set block [ord::get_db_block]
        set micron [$block getDbUnitsPerMicron]

        # tree from the clock port
        # Buffers, inverters and clock gates carry the clock on. Every other
        # cell on a clock net is a sink, and only registers and bank clock
        # pins may be sinks.
        set clock_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
        set pending [list [list $clock_net "" 0 ""]]
        set tree_cells {}
        set sinks {}
        set clock_nets {}
        while {[llength $pending]} {
            lassign [lindex $pending 0] net parent level gate
            set pending [lrange $pending 1 end]
            lappend clock_nets [list $net $parent]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set name [$inst getName]
                set master [[$inst getMaster] getName]
                if {[is_buffer $master] || [is_inverter $master] || [is_clock_gate $master]} {
                    set kind [expr {[is_clock_gate $master] ? "gate" : ([is_buffer $master] ? "buffer" : "inverter")}]
                    set cell_gate [expr {$kind eq "gate" ? $name : $gate}]
                    dict set tree_cells $name [dict create master $master kind $kind parent $parent \
                        level [expr {$level + 1}] gate $gate banks 0 registers 0 gates 0 nets {}]
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend pending [list [$output getNet] $name [expr {$level + 1}] $cell_gate]
                        }
                    }
                } elseif {[[$inst getMaster] isBlock] || [is_register $master]} {
                    set role [expr {[[$inst getMaster] isBlock] ? "bank" : "register"}]
                    lappend sinks [list $name/[[$iterm getMTerm] getName] $role $level $parent $gate]
                } else {
                    error "clock net [$net getName] reaches $name ($master), which is neither tree nor sink"
                }
            }
        }
        if {![llength $sinks]} {
            error "no sink behind $::env(CLOCK_PORT)"
        }

        # sinks counted up the tree
        foreach sink $sinks {
            lassign $sink pin role level parent gate
            set key [expr {$role eq "bank" ? "banks" : "registers"}]
            for {set cell $parent} {$cell ne ""} {set cell [dict get $tree_cells $cell parent]} {
                dict set tree_cells $cell $key [expr {[dict get $tree_cells $cell $key] + 1}]
            }
        }
        dict for {name cell} $tree_cells {
            if {[dict get $cell kind] eq "gate"} {
                for {set up [dict get $cell parent]} {$up ne ""} {set up [dict get $tree_cells $up parent]} {
                    dict set tree_cells $up gates [expr {[dict get $tree_cells $up gates] + 1}]
                }
            }
        }

        # levels of every sink
        set histogram [dict create]
        foreach sink $sinks {
            lassign $sink pin role level
            dict incr histogram [list $role $level]
        }
        set rows {}
        foreach key [lsort -integer -index 1 [lsort -index 0 [dict keys $histogram]]] {
            lappend rows [list {*}$key [dict get $histogram $key]]
        }
        write_csv levels_$corner.csv {sink level count} $rows

        # parts of the tree
        # The trunk serves two or more bank clock pins and a bank tap one.
        # Behind a gate a cell belongs to that gate's group, and the rest of
        # the free-running tree either leads to gates or feeds registers only.
        set rows {}
        dict for {name cell} $tree_cells {
            set gate [dict get $cell gate]
            if {[dict get $cell kind] eq "gate"} {
                set part gate
                set group [gate_kind $name]
            } elseif {$gate ne ""} {
                set part gated_buffer
                set group [gate_kind $gate]
            } elseif {[dict get $cell banks] >= 2} {
                set part trunk
                set group ""
            } elseif {[dict get $cell banks] == 1} {
                set part bank_tap
                set group ""
            } elseif {[dict get $cell gates] > 0} {
                set part gate_branch
                set group ""
            } else {
                set part ungated_leaf
                set group ""
            }
            dict set tree_cells $name part $part
            lappend rows [list $name [dict get $cell master] [dict get $cell kind] $part $group \
                [dict get $cell level] [dict get $cell banks] [dict get $cell gates] [dict get $cell registers]]
        }
        write_csv tree_$corner.csv {cell master kind part group level banks gates registers} $rows

        # wire length of the trunk and of every clock net
        set trunk_um 0.0
        set total_um 0.0
        set trunk_nets 0
        set unrouted {}
        set unloaded {}
        foreach item $clock_nets {
            lassign $item net parent
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
                lappend unloaded [$net getName]
                continue
            }
            set wire [$net getWire]
            if {$wire eq "NULL"} {
                lappend unrouted [$net getName]
                continue
            }
            set length [expr {double([$wire getLength]) / $micron}]
            set total_um [expr {$total_um + $length}]
            set banks [expr {$parent eq "" ? [llength [lsearch -all -index 1 $sinks bank]] : [dict get $tree_cells $parent banks]}]
            if {$banks >= 2} {
                set trunk_um [expr {$trunk_um + $length}]
                incr trunk_nets
            }
        }
        # A tree buffer whose net reaches no sink is named, not measured.
        if {[llength $unloaded]} {
            puts "clock nets that reach no sink: $unloaded"
        }
        if {[llength $unrouted]} {
            error "clock nets without routed wires: [lrange $unrouted 0 9]"
        }
        write_csv wires_$corner.csv {part nets length_um} [list \
            [list trunk $trunk_nets [format %.1f $trunk_um]] \
            [list all [llength $clock_nets] [format %.1f $total_um]]]

        # insertion by branch
        # The bank's own insertion comes from its view, as the tree reports
        # of the flow read it. bank_insertion takes the fast view from
        # FAST_LIB_FILES, and this session loads only that corner.
        set flow_corner [dict get {SS slow FF fast} $corner]
        if {$flow_corner eq "fast"} {
            set ::env(FAST_LIB_FILES) $::env(LIB_FILES)
        }
        set rows {}
        foreach sink $sinks {
            lassign $sink pin role level parent gate
            if {$role ne "bank"} continue
            set arrival [clock_arrival [get_pins $pin]]
            set inside [bank_insertion $pin $flow_corner]
            lappend rows [list bank $pin 1 [format %.2f $arrival] [format %.2f $inside] \
                [format %.2f [expr {$arrival + $inside}]] "" ""]
        }
        set groups [dict create]
        foreach sink $sinks {
            lassign $sink pin role level parent gate
            if {$role ne "register"} continue
            dict lappend groups [expr {$gate eq "" ? "ungated" : $gate}] [clock_arrival [get_pins $pin]]
        }
        foreach group [lsort -dictionary [dict keys $groups]] {
            set times [dict get $groups $group]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set branch [expr {$group eq "ungated" ? "ungated" : "gated"}]
            lappend rows [list $branch [expr {$branch eq "gated" ? $group : ""}] [llength $times] \
                [format %.2f $mean] "" "" [format %.2f [tcl::mathfunc::min {*}$times]] \
                [format %.2f [tcl::mathfunc::max {*}$times]]]
        }
        set top_mean [mean_clock_arrival clk]
        lappend rows [list top_mean "" [llength [lsearch -all -index 1 $sinks register]] \
            [format %.2f $top_mean] "" "" "" ""]
        write_csv insertion_$corner.csv {branch name sinks arrival_ps bank_ps total_ps min_ps max_ps} $rows

        if {$corner ne "SS"} {
            exit
        }

        # cells by role
        # Tree cells are those of the walk above. Other names tell who made a
        # cell: the spine's planned repeaters (spine), hold repair (hold),
        # setup repair (rebuffer, remap), electrical repair (load_slew) and
        # port buffering (input, output, port_buffer).
        # Taps, end caps, fill and decaps are recognised by master.
        set behind_tree [stage_instances $::env(REPAIR_CTS_DEF)]
        set on_routes [stage_instances $::env(GLOBAL_ROUTE_DEF)]
        set roles [dict create]
        set hold_stage [dict create]
        foreach inst [$block getInsts] {
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            if {[[$inst getMaster] isBlock]} {
                set role bank
            } elseif {[string match spare_* $name]} {
                set role spare
            } elseif {[regexp {^FILLER} $master]} {
                set role fill
            } elseif {[regexp {^DECAP} $master]} {
                set role decap
            } elseif {[regexp {^TAPCELL} $master]} {
                set role tap
            } elseif {[regexp {^TIE(HI|LO)} $master]} {
                set role tie
            } elseif {[is_clock_gate $master]} {
                set role clock_gate
            } elseif {[dict exists $tree_cells $name]} {
                # The tree is known by the walk, whoever placed its cells.
                set role "clock_[dict get $tree_cells $name kind]"
                if {![string match clkbuf_* $name]} {
                    append role _flow
                }
            } elseif {[regexp {^hold\d+$} $name]} {
                if {[dict exists $behind_tree $name]} {
                    set role hold_behind_tree
                } elseif {[dict exists $on_routes $name]} {
                    set role hold_global_route
                } else {
                    error "hold buffer $name is in neither stage DEF"
                }
                dict set hold_stage $name $role
            } elseif {[regexp {^spine_[a-z_]+_(-?\d+|src|tap)_\d+$} $name]} {
                set role planned_repeater
            } elseif {[regexp {^rebuffer\d+$} $name]} {
                set role "setup_[expr {[is_inverter $master] ? {inverter} : {buffer}}]"
            } elseif {[regexp {^remap\d+$} $name]} {
                set role setup_logic
            } elseif {[regexp {^load_slew\d+$} $name]} {
                set role electrical_buffer
            } elseif {[regexp {^(input|output|port_buffer)\d*$} $name]} {
                set role port_buffer
            } elseif {[regexp {^clkbuf_} $name]} {
                error "$name carries the tree builder's name but is off the tree"
            } else {
                set role logic
            }
            dict incr roles $role
        }
        set rows {}
        dict for {role count} $roles {
            lappend rows [list $role $count]
        }
        write_csv cells.csv {role count} $rows

        # hold buffers by the endpoints that they serve
        # Forward to the pins fed and back to the driver, through buffers and
        # inverters, since setup repair buffers with inverter pairs too. The
        # first group that matches takes the buffer.
        set rows {}
        foreach name [lsort -dictionary [dict keys $hold_stage]] {
            set inst [$block findInst $name]
            set input_net ""
            set output_net ""
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
                if {[$iterm isOutputSignal]} {
                    set output_net [$iterm getNet]
                } elseif {[$iterm isInputSignal]} {
                    set input_net [$iterm getNet]
                }
            }
            set driver ""
            set net $input_net
            while {$driver eq ""} {
                set next ""
                foreach bterm [$net getBTerms] {
                    if {[$bterm getIoType] eq "INPUT"} {
                        set driver [list port [$bterm getName]]
                    }
                }
                foreach iterm [$net getITerms] {
                    if {![$iterm isOutputSignal]} continue
                    set cell [$iterm getInst]
                    set master [[$cell getMaster] getName]
                    if {[is_buffer $master] || [is_inverter $master]} {
                        foreach other [$cell getITerms] {
                            if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
                                set next [$other getNet]
                            }
                        }
                    } else {
                        set kind [expr {[[$cell getMaster] isBlock] ? "bank" : ([is_register $master] ? "register" : "cell")}]
                        set driver [list $kind [$cell getName]/[[$iterm getMTerm] getName]]
                    }
                }
                if {$driver eq ""} {
                    if {$next eq ""} {
                        error "no driver found behind hold buffer $name"
                    }
                    set net $next
                }
            }
            set fed {}
            set pending [list $output_net]
            while {[llength $pending]} {
                set net [lindex $pending 0]
                set pending [lrange $pending 1 end]
                foreach bterm [$net getBTerms] {
                    lappend fed [list port [$bterm getName]]
                }
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set cell [$iterm getInst]
                    set master [[$cell getMaster] getName]
                    if {[is_buffer $master] || [is_inverter $master]} {
                        foreach other [$cell getITerms] {
                            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                                lappend pending [$other getNet]
                            }
                        }
                        continue
                    }
                    set pin [[$iterm getMTerm] getName]
                    if {[[$cell getMaster] isBlock]} {
                        set kind bank
                    } elseif {[is_register $master]} {
                        set kind [expr {$pin eq "SI" ? "scan_input" : "register"}]
                    } else {
                        set kind cell
                    }
                    lappend fed [list $kind [$cell getName]/$pin]
                }
            }
            if {![llength $fed]} {
                error "hold buffer $name feeds nothing"
            }
            lassign $driver driver_kind driver_pin
            set fed_kinds [lsort -unique [lmap item $fed {lindex $item 0}]]
            if {$driver_kind eq "port" && [string match m_axi_rdata* $driver_pin] && "register" in $fed_kinds} {
                set group axi_rdata
            } elseif {$driver_kind eq "port"} {
                set group input_port
            } elseif {$driver_kind eq "register" && "scan_input" in $fed_kinds} {
                set group scan
            } elseif {$driver_kind eq "bank" || "bank" in $fed_kinds} {
                set group bank_port
            } else {
                set group other
            }
            lappend rows [list $name [dict get $hold_stage $name] $group "$driver_kind:$driver_pin" \
                [join [lmap item $fed {join $item :}] " "]]
        }
        write_csv holds.csv {buffer stage group driver fed} $rows
    }

    hold {
        # The layout after the tree and before any hold repair, timed as the
        # flow's repair stage sees it: placement parasitics, propagated clocks
        # and scan_en left free, but at FF alone.
        source flow/thermal_ctx/load.tcl
        source flow/thermal_ctx/timing.tcl
        estimate_parasitics -placement
        read_sdc_with_tree

        # endpoints and sources of each group, from the final layout
        set ends [dict create]
        set froms [dict create]
        set throughs [dict create]
        foreach row [read_csv holds.csv] {
            set group [dict get $row group]
            lassign [split [dict get $row driver] :] driver_kind driver_pin
            if {$group in {axi_rdata input_port}} {
                dict set froms $group $driver_pin 1
            } elseif {$group eq "other"} {
                dict set throughs $group [string map {\\ {}} $driver_pin] 1
            }
            foreach item [split [dict get $row fed]] {
                lassign [split $item :] kind pin
                if {$kind in {register scan_input bank port}} {
                    dict set ends $group $pin 1
                }
            }
        }
        # endpoints under the repair's margin, before any repair
        set bank_inputs [get_pins -filter "direction == input" -of_objects [get_cells -filter "ref_name == ctx_bank" *]]
        set bank_outputs [get_pins -filter "direction == output" -of_objects [get_cells -filter "ref_name == ctx_bank" *]]
        set bank_ends [get_pins -filter "name != clk" $bank_inputs]
        set rows {}
        foreach group {axi_rdata input_port scan bank_port other} {
            if {$group eq "bank_port"} {
                set objects $bank_ends
            } elseif {[dict exists $ends $group]} {
                set to [dict keys [dict get $ends $group]]
                set objects [concat [get_pins -quiet $to] [get_ports -quiet $to]]
                if {[llength $objects] != [llength $to]} {
                    error "[expr {[llength $to] - [llength $objects]}] endpoints of the $group group are not in [file tail $::env(DEF_IN)]"
                }
            } else {
                set objects {}
            }
            # paths from the top's ports are repaired to their own margin
            set margin $hold_margin
            if {$group in {axi_rdata input_port} && [info exists hold_port_margin]} {
                set margin $hold_port_margin
            }
            set under_zero 0
            set under_margin 0
            foreach object $objects {
                set slack [get_property $object slack_min]
                if {$slack eq "" || abs($slack) > 1e20} continue
                incr under_zero [expr {$slack < 0}]
                incr under_margin [expr {$slack < $margin}]
            }
            lappend rows [list $group [llength $objects] $under_zero $under_margin $margin]
        }
        write_csv hold_endpoints.csv {group endpoints under_zero under_margin margin_ps} $rows

        # Bank port paths are searched at every bank pin, whether or not
        # they took hold buffers.
        set count $::env(HOLD_PATHS)
        foreach group {axi_rdata input_port scan bank_port other} {
            set searches {}
            if {$group eq "bank_port"} {
                lappend searches [list -to $bank_ends] [list -through $bank_outputs]
            } elseif {[dict exists $ends $group]} {
                set to [dict keys [dict get $ends $group]]
                set search [list -to [concat [get_pins -quiet $to] [get_ports -quiet $to]]]
                if {[dict exists $froms $group]} {
                    lappend search -from [get_ports [dict keys [dict get $froms $group]]]
                }
                # Drivers that repair made later are not in this layout.
                if {[dict exists $throughs $group]} {
                    set pins [get_pins -quiet [dict keys [dict get $throughs $group]]]
                    if {![llength $pins]} {
                        error "no driver of the $group group is in [file tail $::env(DEF_IN)]"
                    }
                    lappend search -through $pins
                }
                lappend searches $search
            }
            set text ""
            foreach search $searches {
                with_output_to_variable report {
                    report_checks -path_delay min -group_path_count $count -endpoint_path_count 1 \
                        -unique_paths_to_endpoint {*}$search -format full_clock_expanded -digits 3 -sort_by_slack
                }
                append text $report
            }
            set file [open [file join $out_dir hold_paths_$group.rpt] w]
            puts $file $text
            close $file
        }

        # The same paths without the 5% derates on the clock paths: the slack
        # that comes back is what those derates cost.
        set_timing_derate -clock -early 1.0
        set_timing_derate -clock -late 1.0
        foreach group {axi_rdata input_port scan bank_port other} {
            set file [file join $out_dir hold_paths_$group.rpt]
            if {![file exists $file]} continue
            set channel [open $file]
            set text [read $channel]
            close $channel
            set channel [open [file join $out_dir hold_underated_$group.txt] w]
            foreach block [lrange [split [string map [list "Startpoint: " \x01] $text] \x01] 1 end] {
                regexp {^(\S+)} $block -> start
                regexp -line {^Endpoint: (\S+)} $block -> end
                if {![regexp {(\S+) \([^)]*\)\n\s+[-0-9.]+\s+data arrival time} $block -> end_pin]} {
                    error "no endpoint pin in the path from $start to $end"
                }
                set from [get_pins -quiet $start]
                if {$from eq ""} {
                    set from [get_ports -quiet $start]
                }
                if {$from eq ""} {
                    set from [get_cells $start]
                }
                set to [get_pins -quiet $end_pin]
                if {$to eq ""} {
                    set to [get_ports $end_pin]
                }
                set path [find_timing_paths -path_delay min -from $from -to $to -group_path_count 1]
                if {![llength $path]} {
                    error "no path from $start to $end_pin without the clock derates"
                }
                puts $channel [format "%s %s %.3f" $start $end [sta::time_sta_ui [[lindex $path 0] slack]]]
            }
            close $channel
        }
    }

    power {
        # The window comes from the workload run that wrote the dump, as for
        # the power figures, and the power check's own session loads the
        # netlists, the parasitics and the dump's activity in that window.
        set channel [open [need_file $::env(WINDOWS_LOG)]]
        set log [read $channel]
        close $channel
        if {![regexp -line {^BENCH PASS} $log]} {
            error "$::env(WINDOWS_LOG) did not end with BENCH PASS"
        }
        foreach {edge variable} {start FROM_NS end TO_NS} {
            set found [regexp -all -inline -line "^FIGURE $::env(WINDOW)_${edge}_ns (\\S+)\$" $log]
            if {![llength $found]} {
                error "$::env(WINDOWS_LOG) gives no FIGURE $::env(WINDOW)_${edge}_ns"
            }
            set ::env($variable) [lindex $found end]
        }
        need_file $::env(VCD)
        source scripts/checks/power.tcl

        proc part_power {cells} {
            with_output_to_variable report {
                report_power -instances $cells -digits 9
            }
            set sums {0.0 0.0 0.0 0.0}
            set count 0
            foreach line [split $report "\n"] {
                if {[scan $line "%e %e %e %e %s" internal switching leakage total name] == 5} {
                    set sums [lmap sum $sums value [list $internal $switching $leakage $total] {expr {$sum + $value}}]
                    incr count
                }
            }
            if {$count != [llength $cells]} {
                error "report_power gave $count lines for [llength $cells] cells"
            }
            lmap value $sums {format %.6f [expr {$value * 1e3}]}
        }

        # The netlist escapes names that the layout keeps with backslashes,
        # so both are matched without them.
        set top_cells [get_cells -filter {is_hierarchical == false && full_name !~ u_bank?/* && ref_name !~ FILLER* && is_memory == false} *]
        set by_name [dict create]
        foreach cell $top_cells {
            dict set by_name [string map {\\ {}} [get_full_name $cell]] $cell
        }
        set parts [dict create]
        foreach row [read_csv tree_SS.csv] {
            set name [string map {\\ {}} [dict get $row cell]]
            if {![dict exists $by_name $name]} {
                error "tree cell $name is not in the netlist"
            }
            dict lappend parts [list [dict get $row part] [dict get $row group]] [dict get $by_name $name]
        }
        set rows {}
        dict for {key cells} $parts {
            lappend rows [list {*}$key [llength $cells] {*}[part_power $cells]]
        }
        lappend rows [list top_own "" [llength $top_cells] {*}[part_power $top_cells]]
        write_csv power_$::env(WINDOW).csv {part group cells internal_mw switching_mw leakage_mw total_mw} $rows
    }

    default {
        error "unknown step $step"
    }
}

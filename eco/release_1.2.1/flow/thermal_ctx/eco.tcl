# thermal_ctx release 1.2.1, a metal-only ECO on the routed top of release 1.2
#
# The banks read fill_resp[1] as their error flag, so EXOKAY becomes an error
# once that register takes the OR of both RRESP bits. A NOR2 and an inverter of
# the nearest spare group build the OR on the release's routed database. No
# cell is added, removed or moved, and only the touched nets are routed again.

source flow/thermal_ctx/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_instance {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A spare is free while every input is on its group's tie net and its output
# drives nothing.
proc spare_is_free {inst tie_net} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net ne $tie_net} {
                return 0
            }
        } elseif {$net ne "NULL"} {
            return 0
        }
    }
    return 1
}

# registers and nets of the change
set error_register [find_instance {^u_axi\.fill_resp\\?\[1\\?\]}]
set resp0_register [find_instance {^u_axi\.fill_resp\\?\[0\\?\]}]
set error_d [$error_register findITerm D]
set rresp1_net [$error_d getNet]
set rresp0_net [[$resp0_register findITerm D] getNet]
puts "eco: [$error_register getName] D on [$rresp1_net getName], [$resp0_register getName] D on [$rresp0_net getName]"

# nearest group with a free NOR2 and a free inverter
lassign [centre $error_register] target_x target_y
set best {}
set best_distance {}
foreach tie [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_tie$} [$tie getName] -> group]} {
        continue
    }
    set tie_net [$block findNet spare_${group}_low]
    set nor2 {}
    set inv {}
    foreach kind {nor2 inv} {
        foreach index {0 1} {
            set inst [$block findInst spare_${group}_${kind}_$index]
            if {$inst ne "NULL" && [spare_is_free $inst $tie_net]} {
                set $kind $inst
                break
            }
        }
    }
    if {$nor2 eq {} || $inv eq {}} {
        continue
    }
    lassign [centre $nor2] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
        set best [list $group $nor2 $inv $tie_net]
        set best_distance $distance
    }
}
if {![llength $best]} {
    error "eco: no spare group has a free NOR2 and inverter"
}
lassign $best group nor2 inv tie_net
puts [format "eco: group %d, %s and %s, %.1f um from the register" $group \
          [$nor2 getName] [$inv getName] [expr {double($best_distance) / $dbu}]]

# connections
# The spares and their tie net leave the dont_touch set, which guards them
# only against the flow's repairs.
global_route -start_incremental

foreach object [list $nor2 $inv $tie_net] {
    $object setDoNotTouch 0
}
foreach iterm [concat [$nor2 getITerms] [$inv getITerms]] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
    }
}
$error_d disconnect

set error_n_net [odb::dbNet_create $block eco_resp_error_n]
set error_net [odb::dbNet_create $block eco_resp_error]
[$nor2 findITerm A] connect $rresp1_net
[$nor2 findITerm B] connect $rresp0_net
[$nor2 findITerm Y] connect $error_n_net
[$inv findITerm A] connect $error_n_net
[$inv findITerm Y] connect $error_net
$error_d connect $error_net

# Nets that lost or gained a pin lose their wires, and every touched net is
# routed again from its new guides.
set touched [list $rresp1_net $rresp0_net $tie_net $error_n_net $error_net]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: touched nets [join [lmap net $touched {$net getName}] {, }]"
global_route -end_incremental

set report_dir [file dirname $::env(DEF_OUT)]/reports
file mkdir $report_dir
detailed_route -output_drc $report_dir/eco_route_drc.rpt -verbose 1
check_antennas

global_connect
write_db [file rootname $::env(DEF_OUT)].odb
write_def $::env(DEF_OUT)
write_verilog $::env(NETLIST_OUT)

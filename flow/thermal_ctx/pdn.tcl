# thermal_ctx power grid: spine rails and straps, a die-wide M8 and M9 mesh,
# and via stacks from M9 down to each bank's M6 supply straps

source flow/thermal_ctx/load.tcl

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine cells
# M1 and M2 rails along the rows, tied by M5 straps that rise to the M8 mesh.
# The spine has no M6 straps, because its horizontal tracks carry the buses.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 2.16

# die mesh
# The drop analysis of sign-off draws each bank's current at the middle of
# each of its M6 supply pins, so the current of a bank runs to the via stacks
# nearest its middle. The M9 straps come in pairs every 6.144 um, a thirtieth
# of the bank step, with one pair astride the middle of every bank. The
# modelled bumps of the sign-off configuration sit on these straps.
set block [ord::get_db_block]
set bank_box [[$block findInst u_bank0] getBBox]
set bank_middle [ord::dbu_to_microns [expr {([$bank_box xMin] + [$bank_box xMax]) / 2}]]
set core_x0 [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set m9_width 1.96
set m9_spacing 1.05
set m9_pitch 6.144
set m9_offset [expr {fmod($bank_middle - ($m9_width + $m9_spacing) / 2 - $core_x0, $m9_pitch)}]
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch 12.5 -offset 3.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch \
    -offset $m9_offset -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# Cuts above M5 stand 114 nm apart, wide enough for the via spacing rules of
# V5 to V8, which the default arrays break. The M6 pad is kept narrow for the
# M6 width limit, and the M7 pad takes the M5 strap's width, so that it
# encloses the V7 column at its ends.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.114 -min_width_layers {M6}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# banks
# Each M9 strap drops to the bank's M6 straps of its own net through a via
# stack. A stack has at most six columns of cuts, because M7 may be no wider
# than 640 nm across, and square V6 cuts, because the wide-strap bar cuts stand
# closer than the V6 spacing rule allows.
#
# The M8 straps over a bank run in the gaps between its M6 supply pairs, the
# two nets in turn, so that no M8 strap of one net sits over an M6 strap of the
# other and blocks its via stack. The gaps are read from the bank's abstract,
# and mirrored banks get the mirrored offset.
set bank_master [[ord::get_db] findMaster ctx_bank]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set supply_rows {}
foreach net {VDD VSS} {
    foreach mpin [[$bank_master findMTerm $net] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "M6"} continue
            lappend supply_rows [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
        }
    }
}
set supply_rows [lsort -real -index 0 $supply_rows]
if {[llength $supply_rows] < 4} {
    error "ctx_bank has no M6 supply straps to land on"
}
set widest 0.0
for {set i 1} {$i < [llength $supply_rows]} {incr i} {
    set gap_bottom [lindex $supply_rows [expr {$i - 1}] 1]
    set gap_top [lindex $supply_rows $i 0]
    if {$gap_top - $gap_bottom > $widest + 1e-6} {
        set widest [expr {$gap_top - $gap_bottom}]
        set gap_middle [expr {($gap_bottom + $gap_top) / 2}]
    }
}
set pair_pitch [expr {[lindex $supply_rows 2 0] - [lindex $supply_rows 0 0]}]
set mesh_width 1.6
set mesh_pitch [expr {2 * $pair_pitch}]
foreach orientation {R0 MX} {
    if {$orientation eq "R0"} {
        set middle $gap_middle
    } else {
        set middle [expr {$bank_height - $gap_middle}]
    }
    set offset [expr {fmod($middle, $pair_pitch)}]
    define_pdn_grid -name bank_$orientation -macro -cells ctx_bank -orient $orientation \
        -voltage_domains CORE -grid_over_boundary
    add_pdn_stripe -grid bank_$orientation -layer M8 -width $mesh_width \
        -spacing [expr {$pair_pitch - $mesh_width}] -pitch $mesh_pitch -offset $offset
    add_pdn_connect -grid bank_$orientation -layers {M6 M9} -cut_pitch 0.114 -max_columns 6 \
        -dont_use_vias {.*widePWR.*}
    add_pdn_connect -grid bank_$orientation -layers {M8 M9} -cut_pitch 0.114
}

pdngen -failed_via_report $::env(RESULTS_DIR)/pdn_failed_vias.rpt

# spine stack ends
# The kit's via rule from M7 to M8 gives the M7 pad no enclosure, so the
# single column of V7 cuts in each spine stack ends flush with its M7 pad,
# against V7.M7.EN.1. Each such pad gets 11 nm more M7 at both ends.
set m7 [[ord::get_db_tech] findLayer M7]
set cut_width [ord::microns_to_dbu 0.032]
set end_enclosure [ord::microns_to_dbu 0.011]
set extended 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        set pads {}
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [$sbox getBlockVia]
            if {$via eq "NULL" || ![string match via7_8_* [$via getName]]} continue
            lassign [$sbox getViaXY] x y
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] ne $m7 || [$box getDX] != $cut_width} continue
                lappend pads [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin] - $end_enclosure}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax] + $end_enclosure}]]
            }
        }
        foreach pad $pads {
            odb::dbSBox_create $swire $m7 {*}$pad STRIPE
            incr extended
        }
    }
}
puts "pdn: extended the M7 pads of $extended spine stacks"

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $::env(RESULTS_DIR)/pdn_$net.rpt
}

write_def $::env(DEF_OUT)

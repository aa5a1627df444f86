# Scan flop swap, shared by the bank and the top

# Every DFFHQN becomes the SDFHx1 of the same threshold flavour, under the same
# name, with SE on the scan enable and SI left open for the stitch. The flow's own
# scan_replace does not work on this kit, so the swap is done on the database.
proc swap_scan_flops {scan_enable} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm $scan_enable] getNet]

    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx[0-9]+_ASAP7_75t_(\w+)$} $master_name -> flavour]} {
            continue
        }
        set scan_master [$db findMaster "SDFHx1_ASAP7_75t_$flavour"]
        set name [$inst getName]
        set clock [[$inst findITerm CLK] getNet]
        set data [[$inst findITerm D] getNet]
        set output [[$inst findITerm QN] getNet]
        set location [$inst getLocation]
        set status [$inst getPlacementStatus]
        set orient [$inst getOrient]

        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $scan_master $name]
        [$scan findITerm CLK] connect $clock
        [$scan findITerm D] connect $data
        if {$output ne "NULL"} {
            [$scan findITerm QN] connect $output
        }
        [$scan findITerm SE] connect $enable_net
        $scan setOrient $orient
        $scan setLocation {*}$location
        $scan setPlacementStatus $status
        incr swapped
    }

    # Anything sequential that is left would sit outside the chains.
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]
        if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} $master_name]} {
            error "scan swap: [$inst getName] ($master_name) has no scan twin"
        }
    }
    puts "scan swap: $swapped flops now SDFHx1"
    return $swapped
}

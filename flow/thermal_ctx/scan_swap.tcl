# Scan flops for the top's own registers
#
# Each DFFHQN becomes an SDFHx1 of the same threshold flavour, with the same name,
# place and connections. SE goes to scan_en now, and SI is wired by the stitch
# after the first placement. The banks keep their own chains and are not touched.

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx\d_ASAP7_75t_(\w+)$} $master_name -> flavour]} continue
    set scan_master [[ord::get_db] findMaster "SDFHx1_ASAP7_75t_$flavour"]
    if {$scan_master eq "NULL"} {
        error "no SDFHx1 of flavour $flavour for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

set left [llength [lmap inst [$block getInsts] {
    if {![string match DFF* [[$inst getMaster] getName]]} continue
    set inst
}]]
if {$left} {
    error "$left flops of other kinds are left without scan"
}
puts "scan: $swapped flops swapped to SDFHx1"

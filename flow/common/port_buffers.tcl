# A buffer at every port
# Setup repair can take out the buffer that buffer_ports put at a port, and
# sign-off wants a buffer or inverter alone at each port that switches. Such
# a port gets a new buffer right behind it (an input) or ahead of it (an
# output). Tied outputs do not switch and keep their tie cell.
proc buffer_bare_ports {buffer_cell} {
    set count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        set name [$bterm getName]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name eq "clk"} continue
        set iterms [$net getITerms]
        if {![llength $iterms]} continue
        if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1} {
            set master [[[lindex $iterms 0] getInst] getMaster]
            if {[regexp {^(BUF|INV|TIE)} [$master getName]]} continue
        }
        insert_buffer -buffer_cell $buffer_cell -net [$net getName] \
            -buffer_name port_buffer -net_name port_net
        puts "port $name had no buffer of its own"
        incr count
    }
    puts "buffered $count bare ports"
}

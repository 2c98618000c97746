# ==========================================================================
# rename_clock_delay_nets.tcl : net names apart from buffer names
# ==========================================================================

# Usage: openroad -exit -no_init flow/eco/rename_clock_delay_nets.tcl with
# ECO_IN and ECO_OUT set (databases).
#
# Before post_cts.tcl named its nets clock_delay_net, each branch-balance
# buffer clock_delayN drove a net of the same name. The Verilog written from
# such a database declares a wire and a cell of one name, which Yosys
# rejects. Only names change here, so the routing and the GDS stay valid.
read_db $::env(ECO_IN)
set block [ord::get_db_block]

set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {![regexp {^clock_delay\d+$} $name]} continue
    if {[$block findInst $name] eq "NULL"} continue
    $net rename ${name}_net
    incr renamed
}
puts "Renamed nets: $renamed"

write_db $::env(ECO_OUT)

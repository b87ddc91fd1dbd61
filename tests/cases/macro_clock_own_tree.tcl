# Macro clock pin left on a tree of its own

source flow/settings.tcl
source flow/settings_route.tcl
source flow/clock_nets.tcl
set clock_db [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$route_dir/4_cts.odb"}]
set case_db $::env(CASE_DB)

read_db $clock_db

# Move one read clock of the first inbound pair from its leaf buffer to the
# mesh mux output, as if it had been clocked apart from the registers
set macro [[ord::get_db_block] findInst u_ib_xbuf.u_data0.u_macro]
set pin [$macro findITerm rclk]
set leaf [[$pin getNet] getName]
$pin disconnect
$pin connect [clock_root_net mesh]
puts "case: u_ib_xbuf.u_data0.u_macro/rclk moved from $leaf to the mesh root [[clock_root_net mesh] getName]"
write_db $case_db

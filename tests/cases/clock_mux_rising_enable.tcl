# Synthesized netlist with a rising-edge enable flop in the mesh clock switch

lassign $argv netlist_file output_file

set channel [open $netlist_file]
set text [read $channel]
close $channel

# Find the enable flop of the FULL source and the net on its clock pin
if {![regexp -indices {\\u_mesh_ckmux\.enable_a\S*\s*\(([^;]*)\);} $text -> pins]} {
    error "case: the enable flop of u_mesh_ckmux not found"
}
set flop_pins [string range $text {*}$pins]
if {![regexp {\.CLK\(([^)]*)\)} $flop_pins -> inverted_clock]} {
    error "case: the enable flop has no CLK pin"
}

# Find the inverter that makes the falling edge, and the clock on its input
set driver [string first ".Y($inverted_clock)" $text]
set cell_start [string last "INV" $text $driver]
set cell_end [string first ";" $text $driver]
if {$driver < 0 || ![regexp {\.A\(([^)]*)\)} [string range $text $cell_start $cell_end] -> source_clock]} {
    error "case: no inverter drives $inverted_clock"
}

# Clock the flop from the source itself, so that it changes on the rising edge
set flop_pins [string map [list ".CLK($inverted_clock)" ".CLK($source_clock)"] $flop_pins]
set text [string replace $text {*}$pins $flop_pins]

set channel [open $output_file w]
puts -nonewline $channel $text
close $channel
puts "case: u_mesh_ckmux.enable_a clocked by $source_clock in place of $inverted_clock, in $output_file"

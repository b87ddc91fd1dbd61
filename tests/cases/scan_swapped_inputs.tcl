# Placed netlist with two scan inputs swapped

lassign $argv netlist_file chain_file output_file

# Take the 100th and 200th flops of chain 3
set channel [open $chain_file]
set chain -1
set flops {}
foreach line [split [read $channel] \n] {
    if {[regexp {^chain (\d+)} $line -> chain]} {
        continue
    }
    if {$chain == 3 && $line ne ""} {
        lappend flops [string map {\\ ""} $line]
    }
}
close $channel
set first [lindex $flops 99]
set second [lindex $flops 199]

# Find the SI net of each in the netlist
set channel [open $netlist_file]
set text [read $channel]
close $channel

proc si_of {text name} {
    set start [string first "\\$name " $text]
    if {$start < 0} {
        error "case: $name not found in the netlist"
    }
    set end [string first ";" $text $start]
    if {![regexp -indices -start $start {\.SI\(([^)]*)\)} $text -> range] || [lindex $range 0] > $end} {
        error "case: $name has no SI pin"
    }
    return $range
}

set first_range [si_of $text $first]
set second_range [si_of $text $second]
set first_net [string range $text {*}$first_range]
set second_net [string range $text {*}$second_range]

# Swap them, the later position first so that the earlier offsets stay valid
set ranges [lsort -integer -index 0 -decreasing [list [concat $first_range [list $second_net]] [concat $second_range [list $first_net]]]]
foreach range $ranges {
    lassign $range from to net
    set text [string replace $text $from $to $net]
}

set channel [open $output_file w]
puts -nonewline $channel $text
close $channel
puts "case: SI of $first ($first_net) and $second ($second_net) swapped in $output_file"

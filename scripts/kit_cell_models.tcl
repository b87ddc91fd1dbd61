# Kit cell models from Liberty

yosys -import

set output [lindex $argv 0]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend libraries {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*]
    }
}

# Read the cell functions
foreach library $libraries {
    read_liberty -ignore_miss_func $library
}
write_verilog -noattr $output

# Collect the clock gates of the sequential views
set gates {}
foreach library $libraries {
    if {![string match *_SEQ_* $library]} {
        continue
    }
    set channel [open $library]
    if {[string match *.gz $library]} {
        zlib push gunzip $channel
    }
    foreach {match name} [regexp -all -inline {cell\s*\((ICG\w+)\)} [read $channel]] {
        lappend gates $name
    }
    close $channel
}

# Write a model for each clock gate, a latch that is open while CLK is low.
# Liberty gives their function as a state table, which read_liberty leaves out.
set channel [open $output a]
foreach name [lsort -unique $gates] {
    puts $channel "
module $name (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule"
}
close $channel
puts "cell models: [llength $libraries] Liberty files, [llength [lsort -unique $gates]] clock gates, in $output"

# Untied spare input fault for the floorplan check

source flow/settings.tcl
set placed_def [expr {[info exists ::env(PLACED_DEF)] ? $::env(PLACED_DEF) : "$result_dir/3_place.def"}]
set case_def $::env(CASE_DEF)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $placed_def

# Leave one input of the first spare NAND open, as if its tie had been lost
set spare [[ord::get_db_block] findInst spare_mesh_00_nand2_0]
if {$spare eq "NULL"} {
    error "no spare_mesh_00_nand2_0 in $placed_def"
}
[$spare findITerm A] disconnect
puts "case: spare_mesh_00_nand2_0/A left open"
write_def $case_def

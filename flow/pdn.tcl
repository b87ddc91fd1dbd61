# IOC power grid

source flow/settings.tcl
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $result_dir/2_2_pins.odb

# Strap pitch
# The macros draw 121 mW, 173 mA at 0.7 V. The densest is the 128x64 register
# file, 5 mW over 281 um2, or 25 uA/um2 on each rail. A strap of sheet
# resistance Rs, width w and pitch p, fed every L from above, drops
# J*p*Rs*L^2/(8*w) at its middle:
#   M5 over the macros, 0.46 ohm/sq, 0.12 um every 2.09 um, fed by M6 every 5.4 um   0.7 mV
#   M6, 0.38 ohm/sq, 0.288 um every 5.4 um, fed by M9 every 10.8 um                 2.6 mV
# The via stacks from M9 down to M5 carry about 1.2 mA at each crossing over a
# register file and add some 4 mV, so the block takes about 8 mV of the 21 mV
# limit and leaves the rest to the die's grid and bumps. The drop analysis at
# the end of this step checks that figure.

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with the block's supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $supply_width_m5 -pitch $supply_pitch_m5 \
    -offset [expr {$supply_pitch_m5 / 4}]
add_pdn_stripe -grid core -layer M6 -width $supply_width_m6 -pitch $supply_pitch_m6 \
    -offset [expr {$supply_pitch_m6 / 4}]
add_pdn_stripe -grid core -layer M8 -width $supply_width_m8 -pitch $supply_pitch_m8 \
    -offset [expr {$supply_pitch_m8 / 4}]
add_pdn_stripe -grid core -layer M9 -width $supply_width_m9 -pitch $supply_pitch_m9 \
    -offset [expr {$supply_pitch_m9 / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays above M6 stand closer than the rules allow, so their
# cut pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch $upper_cut_pitch -max_columns $upper_via_columns
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $upper_cut_pitch

# Straps over the macros, across their M4 supply stripes
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width $supply_width_m5 -pitch $supply_pitch_macro_m5 \
    -offset [expr {$supply_pitch_macro_m5 / 4}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Take the platform's layer resistances, and give M8 and M9 those of the
# extraction rules, which the platform leaves out, so that the drop can be found
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# Check that every supply pin reaches the grid
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Check the static drop from the M9 pins with the macros' own power
foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply_voltage : 0}]
}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
    }
}
foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type STRAPS
}

write_db $result_dir/2_3_pdn.odb
write_def $result_dir/2_3_pdn.def

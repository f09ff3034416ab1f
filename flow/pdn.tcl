# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Followpin rails on M1 and M2, straps on M5 to M7 over the rows and the macros, and an M8/M9 mesh whose M9 straps are
# the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between M6 and M7 stand 34 nm apart where the rules want 45, and those between M8 and M9 break
# the GDS wire check, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRIDS
# The SRAM supply pins are M4 rails across the whole macro. The core M5 straps pass over them and drop vias here.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch $sram_masters [$master getName]] < 0} {
        lappend sram_masters [$master getName]
    }
}
# The grid's halo is half the rows' halo. With the two equal, the last rail below a row of SRAMs lay on the halo's edge
# and got no vias up to M5 along the banks, which gave the worst VSS drop of R07 (2.03%, all along that rail).
set halo [list [expr {$::env(MACRO_ROWS_HALO_X) / 2}] [expr {$::env(MACRO_ROWS_HALO_Y) / 2}] \
  [expr {$::env(MACRO_ROWS_HALO_X) / 2}] [expr {$::env(MACRO_ROWS_HALO_Y) / 2}]]
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo $halo
add_pdn_connect -grid sram -layers {M4 M5}

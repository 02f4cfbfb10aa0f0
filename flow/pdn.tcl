# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M6 carries the east-west buses over the macro row, so its straps are four times sparser
# than M5. M6 and M8 both run east-west, so narrow M7 straps join them under each M9 strap.
# M7 to M9 repeat every 21.12 um, so that the last strap lies 5.9 um inside the east edge
# of the core. At 43.2 um the east 41 um had no M7 strap and dropped 4.2% through M6.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 21.6 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 21.12 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 21.12 -offset 10.8
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 21.12 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the default V6 and V8 arrays break the via spacing rules of the PDK, so their cut pitch
# is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply rails on M4, reached by the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_2048x39 -halo {1.0 2.0 1.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

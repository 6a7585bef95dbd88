# Power grid: M1/M2 rails under the rows, M5/M6 straps, supply pins on M6

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# The straps repeat every 5.4 um, so each SRAM column (16.72 um) is crossed by
# three pairs, and the top can drop onto M6 anywhere. The M5 offset keeps every
# pair clear of the SRAM edges, where no M4 via fits, and on the M5 tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.172
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs
# Their supply pins are M4 rails across the whole macro, so the M5 straps that
# pass over each SRAM connect to them wherever they cross.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
    -orient {R0 MY} -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

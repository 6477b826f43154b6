# Lane power grid
# M1 and M2 rails, M5 and M6 straps, with the M6 straps as pins for the engine's grid to land on

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name lane -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M2 rails reach M5 only through single-cut vias, so the drop gathers where a rail runs far to its strap.
# Straps every 2.7 um halve that run, and one stands close to each SRAM's edge.
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# SRAMs
# Their VDD and VSS pins run across them on M4, and the M5 straps pass over them
define_pdn_grid -name sram -macro -cells fakeram_256x128 -orient {R0 MY} -halo {1.0 0.27 1.0 0.27}
add_pdn_connect -grid sram -layers {M4 M5}

# Engine power grid
# Rails and M5 and M6 straps in the spine, and M7, M8 and M9 straps over the whole die. The M7 straps land on the
# lanes' M6 straps, and M9 is fed from the bumps.

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name engine -pins M9
add_pdn_stripe -grid engine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid engine -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 carries the lanes' current from the M8 straps down to their M6 straps. The deck allows vertical M7 of at most
# 0.64 um (M7.W.2): engine-pass-13's 1.6 um straps broke it on 80 shapes. Straps of 0.544 um, which passed the deck
# in engine-pass-8, every 3.6 um give about the same copper as 1.6 um every 10.8 um; the resistive model of the
# grid above M6 (flow/engine/grid_model.py --m7 0.544 3.6) gives 1.54% against 1.49% for the wide straps and 1.90%
# for 0.544 um every 10.8 um. They take a third of M7's tracks, as the wide straps did.
add_pdn_stripe -grid engine -layer M7 -width 0.544 -spacing 0.128 -pitch 3.6 -offset 1.0

# M8 and M9 carry power only. Straps of 1.6 um every 25 um dropped 4.7% on VDD and 5.9% on VSS (engine-pass-8),
# about three times the engine's share, since that mesh has about 6 ohms a square against the bumps' 16 mA each.
# Straps of 1.8 um every 10 um (the deck allows 2 um at most) bring it to about 2 ohms a square. pdngen lays VSS
# first from the offset, so VSS straps are centred 4.1 um past each multiple of 10 um and VDD straps 9.1 um past
# (engine-pass-16); a 16 um VDD pad covers two VDD straps and a VSS pad one VSS strap.
add_pdn_stripe -grid engine -layer M8 -width 1.8 -spacing 3.2 -pitch 10.0 -offset 4.1
add_pdn_stripe -grid engine -layer M9 -width 1.8 -spacing 3.2 -pitch 10.0 -offset 4.1
add_pdn_connect -grid engine -layers {M1 M2}
add_pdn_connect -grid engine -layers {M2 M5}
add_pdn_connect -grid engine -layers {M5 M6}

# pdngen's default via arrays break the deck's cut spacing above M6
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid engine -layers {M7 M8}
add_pdn_connect -grid engine -layers {M8 M9} -cut_pitch 0.114

# Lanes
define_pdn_grid -name lanes -macro -cells bce_lane -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs
# Their VDD and VSS pins run across them on M4, and the M5 straps pass over them
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram7_128x64} -orient {R0 MY} -halo {1.0 0.27 1.0 0.27}
add_pdn_connect -grid srams -layers {M4 M5}

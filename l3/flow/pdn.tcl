# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# As in the release up to M6. M8 carries a strap of each net over every other M6 pair, so that
# an M8 strap of each net lies within 5.4 um of every row and no cell is fed along M5 from an
# M8 strap farther away (the cause of the 1.2 VSS drop in the north rows). Each net has its own
# stripe set, because one set of a pair needs a pitch of at least twice the width and spacing.
set m8_pitch $::env(L3_M8_PITCH)
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch $m8_pitch -offset 5.257 -nets VSS
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch $m8_pitch -offset 11.041 -nets VDD
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cut pitches keep the V6, V7 and V8 arrays at the deck's spacing, which the default arrays break.
add_pdn_connect -grid core -layers {M6 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRID
# The SRAMs' supply pins are M4 bars 8 to 17 um long. Most of the release's worst VDD drop lay
# in one bar and its V4 cuts, so the M5 straps over the macros stand at half the core pitch,
# which gives every bar twice the V4 cuts.
set macro_pitch $::env(L3_MACRO_M5_PITCH)
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {0.54 0.54 0.54 0.54} -default
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_pitch -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

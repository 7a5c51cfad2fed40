# Power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and straps
# Follow-pin rails on M1 and M2 and straps on M5 keep the platform's pitch of 5.4 um. M6 straps come every
# 10.8 um, because M6 carries the block's horizontal traffic over and beside the SRAM columns, and the pitch
# of 5.4 um took 14% of its tracks there (the drop estimate rose from 0.62% to 0.73% on VDD).
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513

# Build the mesh
# M7 carries signals too, so its straps are kept to one pair every 21.6 um, the pitch of the M9 straps
# that are the block's supply pins. M8 is free of signals and takes a pair every 10.8 um.
# The M9 straps of the two nets alternate every 10.8 um, so that the mirrored copy of the block lands
# on the same chip grid as the upright one.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.2 -pitch 21.6 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.4

# Connect the layers
# Vias between M6 and M7 and between M8 and M9 need a wider cut pitch than pdngen's default, or they
# break the cut spacing of the rule deck.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Connect the SRAMs
# Their supply pins are M4 bars across the whole macro, 0.768 um apart. Each SRAM draws its current
# through them, so they are strapped on M5 at a fine pitch, the M5 straps are tied to M6, and the M6
# straps to M7 straps laid over the macro, which reach the core grid's M8. Without the M7 straps the
# current ran down the M5 straps to the core grid below the macro (15% of drop). Over the macros M6 is
# the only horizontal layer left to signals, so its straps there keep twice the core pitch.
define_pdn_grid -name sram -macro -voltage_domains CORE \
  -cells {fakeram_256x128 fakeram7_64x256 fakeram_256x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 21.6 -offset 0.513
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.2 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}

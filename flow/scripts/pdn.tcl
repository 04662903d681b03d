# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid: rails on M1 and M2, straps on M5 to M7, then the supply mesh on M8 and M9
# the M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 10.8 -offset 1.0
# M8 and M9 have about 0.4 ohm a square, so their lateral spread from the bumps sets much of
# the static drop; r10's mesh of 1.6 um straps on a 10.8 um pitch dropped 6.8%, r12's 1.4 um
# straps on 5.4 um 2.9%. Straps of 1.7 um at the 1.0 um spacing that wide M8 and M9 wires
# need fill the pitch, and stay under the layers' 2 um width limit.
add_pdn_stripe -grid core -layer M8 -width 1.7 -spacing 1.0 -pitch $::env(LZP_MESH_PITCH) -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.7 -spacing 1.0 -pitch $::env(LZP_MESH_PITCH) -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the default via arrays above M6 break the cut spacing of V6 and the wire rules of V8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply rails are horizontal on M4: M5 straps across each macro join them to the M6 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# M6 and M7 at twice the core density over each SRAM
# An SRAM draws about 11 mA at one spot (its Liberty power plus the 3 mW that sign-off adds).
# On r12 the core M7 straps crossed it once, so six M6 to M7 joins carried it, up to 3 mA
# each, and the SRAM's VDD pins read 20 mV below the supply against 13 mV in the rows beside
# it. With these straps and 1.7 um M8 and M9 straps, drop analysis of r12's layout without its
# row slivers read 1.83% in place of 2.93%.
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.863
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.448 -pitch 2.7 -offset 0.3
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}

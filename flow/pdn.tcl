# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails on M1 and M2
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Straps on M5 and M6
# The strap density comes from the drop limit of 2.4% (16.8 mV) at full load.
# Full load is estimated at about 100 mW: 84 mW on the placed netlist at an
# input activity of 0.3 (macros by their Liberty), plus the clock tree and the
# macros at their stated power. With the bumps as 16 um sources, the drop at
# 84 mW read 6.0% with M5 and M6 at 10.8 um, 3.8% with M5 at 5.4 um, 2.5%
# with both at 5.4 um, 2.3% with 4 um M9 straps and 2.0% with M5 straps of
# 0.216 um, which scales to 2.4% at 100 mW. Wider M5 (0.312 um, 1.9%) or M6
# straps gained little for their tracks.
set strap_pitch 5.4
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch $strap_pitch -offset 1.169

# Mesh on M8 and M9
# Each M8 strap lies centred over an M6 strap, with the same pitch. The mesh
# carries power alone, so its straps are wide. M8 stays under the width at
# which its vias need two cuts.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M9 -width 4.0 -spacing 1.0 -pitch 10.0 -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The macros' supply pins are M4 bars across their width, joined by M5.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY MX R180} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid macros -layers {M4 M5}

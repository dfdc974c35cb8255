# Hub power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails, straps and the upper mesh
# M8 runs east-west every HUB_M8_PITCH um and lands on every M5 strap of
# the banks. M6 and M7 carry no supply, which leaves them to the bank buses.
# M8 and M9 carry nothing else, so their straps take the layers' widest
# metal (2 um). M9 runs every 6 um: at 1.6 um every 20 um, the top dropped
# 6.6% from its bumps (run hub-signoff-1).
define_pdn_grid -name hub -voltage_domains CORE -pins M9
add_pdn_stripe -grid hub -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid hub -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid hub -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid hub -layer M8 -width 2.0 -spacing 1.2 -pitch $::env(HUB_M8_PITCH) -offset 2.0
add_pdn_stripe -grid hub -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid hub -layers {M1 M2}
add_pdn_connect -grid hub -layers {M2 M5}
# Space the stacked cuts up to M8 so that V6 meets its spacing rule, and
# keep each stack to six rows of cuts, since its M6 landing may be no more
# than 0.64 um tall (M6.W.2, seen under 1.6 um straps at sign-off).
add_pdn_connect -grid hub -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6
# Space the M8 to M9 cuts, which the default array sets too close.
add_pdn_connect -grid hub -layers {M8 M9} -cut_pitch {0.114 0.114}

# Land on the banks' M5 supply pins
define_pdn_grid -name bank -voltage_domains CORE -macro -cells bank -halo {1.0 1.0 1.0 1.0}
# Space and bound the stacked cuts as in the core grid.
add_pdn_connect -grid bank -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6

# Hub power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails, straps and the upper mesh
# M8 runs east-west at 10 um and lands on every M5 strap of the banks.
# M6 and M7 carry no supply, which leaves them to the bank buses.
define_pdn_grid -name hub -voltage_domains CORE -pins M9
add_pdn_stripe -grid hub -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid hub -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid hub -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid hub -layer M8 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid hub -layer M9 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 4.0
add_pdn_connect -grid hub -layers {M1 M2}
add_pdn_connect -grid hub -layers {M2 M5}
# Space the stacked cuts up to M8 so that V6 meets its spacing rule.
add_pdn_connect -grid hub -layers {M5 M8} -cut_pitch {0.078 0.078}
# Space the M8 to M9 cuts, which the default array sets too close.
add_pdn_connect -grid hub -layers {M8 M9} -cut_pitch {0.114 0.114}

# Land on the banks' M5 supply pins
define_pdn_grid -name bank -voltage_domains CORE -macro -cells bank -halo {1.0 1.0 1.0 1.0}
# Space the stacked cuts as in the core grid.
add_pdn_connect -grid bank -layers {M5 M8} -cut_pitch {0.078 0.078}

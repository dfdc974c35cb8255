# Bank power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and straps
# The M5 straps are the partition's supply pins, at a pitch that lets the
# level above land on them every 5.4 um. Their width is set by the drop from
# the top's landing points to the register files (BANK_STRAP_WIDTH).
define_pdn_grid -name bank -voltage_domains CORE -pins M5
add_pdn_stripe -grid bank -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M5 -width $::env(BANK_STRAP_WIDTH) -spacing 0.072 -pitch 5.4 -offset 0.3 \
  -extend_to_core_ring
add_pdn_connect -grid bank -layers {M1 M2}
add_pdn_connect -grid bank -layers {M2 M5}

# Join the columns to the logic
# The straps over a register file column meet no rail, since the rows stop
# short of the columns. A thin ring in the margin around the core joins every
# strap at both ends, so each net is one grid inside the bank as well as
# through the top's landing points.
add_pdn_ring -grid bank -layers {M4 M5} -widths 0.12 -spacings 0.096 -core_offsets 0.144
add_pdn_connect -grid bank -layers {M4 M5}

# Reach the register files
# Their supply pins are M4 bars across the macro, which the M5 straps cross.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

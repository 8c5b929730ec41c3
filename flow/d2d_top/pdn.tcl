# Power grid of d2d_top: cell rails up to M6 where the top has rows, M7
# straps over everything, M8 and M9 meshes under the microbumps

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
# The M6 pair at an offset of 0.513 um puts one pair inside the south strip,
# which no other strap reaches.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.356 -pitch 1.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 0.5
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 4.5

# The kit's deck wants the V6 and V8 cuts further apart than pdngen's
# default arrays put them.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 block pins meet the M7 straps
# The top's own straps and rails stop short of a partition as its rows do,
# so that they clear its bus pins at the sides and its M5 pins at the top
# and bottom.
define_pdn_grid -name partitions -macro -cells d2d_link -voltage_domains CORE -halo {0.216 0.27 0.216 0.27}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# SRAMs: M5 straps of their own, down to the M4 pins and up to the top's M6
# straps, with the rails stopping short of their sides as the rows do. With
# only the top's M5 pairs every 5.4 um, one or two pairs crossed each 8.36 um
# write buffer SRAM, and the drop there was 4.3% against the top's share of
# 2.1%. The pair every 0.72 um follows the partition's queue SRAMs, which
# are the same macro.
define_pdn_grid -name srams -macro -cells {fakeram7_256x34 fakeregfile_64x64} \
  -voltage_domains CORE -halo {0.216 0 0.216 0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 0.72 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

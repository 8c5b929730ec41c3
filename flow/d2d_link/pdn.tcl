# Power grid: M1 and M2 rails, M5 and M6 straps, block pins on M6

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# One more M5 pair in the rows along the replay SRAM's east edge. The SRAM's
# own grid takes the core strap over its edge, so these rows were fed from
# 4.3 um away, and a clock buffer there saw a drop of 0.68%. The pair starts
# above the SRAM's foot (pre_pdn.tcl, foot_band.tcl).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 60 -offset 33.9
# Two more pairs beside the queue SRAM columns: one in the strip west of the
# west column (x = 47.9 um), whose cells lay up to 4.2 um from a strap once
# the columns moved east and where a clock buffer then dropped 0.61%, and
# one in the channel between the columns (x = 58.4 um), where a queue SRAM's
# clock buffer read 0.403% with the channel's single pair.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 60 -offset 47.4
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 60 -offset 57.92
# The M6 pairs are centred on the core, so that neither the top nor the bottom
# rows lie more than 3 um from one. At an offset of 0.513 the top 4.5 um had
# none, and its cells saw the largest drop outside the SRAMs.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.133
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs: M5 straps of their own, down to the M4 pins and up to the core's M6
# straps. The core's 5.4 um pitch left a single pair over each 8.36 um queue
# SRAM, and the drop there was 2.2% against the partition's share of 0.4%.
# The drop analysis puts a queue SRAM's current into its horizontal M4 pins
# at the macro's centre line (4.18 um from its west edge), from where it
# spreads along the pins to the V4 cuts of the straps nearest that line. With
# pairs every 0.72 um from an offset of 0.3 um, VSS stood 0.28 um off the
# line, and at 833 ps, where the SRAMs' power scales with the clock, the
# middle queue SRAMs dropped 0.413% on VSS. Now a pair straddles the centre
# line (each strap 0.096 um off it), and pairs repeat every 0.48 um in a
# band of five pairs around that line and every 0.96 um outside it. Pairs
# every 0.48 um across the whole SRAM covered 65% of M5 over the columns and
# left global routing 102 tracks short; this grid covers 42%. The straps stay 0.12 um wide with VIA45 arrays of two cuts: the kit's
# bar vias for 0.216 um straps cut it by a third, but their M4 pads are the
# pin's full 0.096 um height, and where the SRAMs are empty cells in the GDS,
# as at the top, their 96 nm edges break M4.W.3. The partition's route record
# lists the grids that were tried.
# The replay SRAM draws its current over 33 um and keeps M5 for the wires
# that cross it north to south, so its pairs stand 4.32 um apart (0.36% at
# the SRAM in a trial; 2.16 um apart it read 0.25%, 6.48 um apart 0.49%).
define_pdn_grid -name queue_sram -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {0 0 0 0}
add_pdn_stripe -grid queue_sram -layer M5 -width 0.12 -spacing 0.072 -pitch 0.48 -offset 3.124 -number_of_straps 5
add_pdn_stripe -grid queue_sram -layer M5 -width 0.12 -spacing 0.072 -pitch 0.96 -offset 0.244
add_pdn_connect -grid queue_sram -layers {M4 M5}
add_pdn_connect -grid queue_sram -layers {M5 M6}

define_pdn_grid -name replay_sram -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {0 0 0 0}
add_pdn_stripe -grid replay_sram -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.3
add_pdn_connect -grid replay_sram -layers {M4 M5}
add_pdn_connect -grid replay_sram -layers {M5 M6}

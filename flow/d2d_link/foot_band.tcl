# The band at the replay SRAM's foot, in um, shared by the tap and grid steps
#
# The replay SRAM's 512 data pins stand on its east edge (x = 33.79 um)
# between y = 45.5 and 92.3 um and their logic lies south of it, so their
# wires cross the gcell row at y = 45 um between the SRAM and the west queue
# SRAM column. In that band the partition has no rows and no M5 straps, so
# that every track of M3 and M5 there is free for them
# (runs/d2d_link_route.rst, "the overflow trials"). It runs from just east of
# the replay SRAM to the west column's halo (the column stands at x =
# 49.248 um) and takes whole rows.
set ::foot_band {34.2 43.6 48.9 47.5}

# The extra M5 pair beside the replay SRAM's east edge (x = 34.38 to 34.69 um)
# feeds the rows along that edge. Below y = 48 um those rows are fed from the
# west as well, so the pair starts there and leaves the foot to the wires.
set ::extra_pair_x {34.30 34.80}
set ::extra_pair_from 48.0

proc foot_band_dbu {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lmap value $::foot_band { expr {round($value * $dbu)} }
}

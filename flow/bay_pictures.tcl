read_db $::env(IN_ODB)

# THE FAR LANES' OUTER EDGES
# Each bay from the die's edge to 6 um inside the far lane, over the feedthrough inputs' rows.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
set block [ord::get_db_block]
set die [$block getDieArea]
set west [[$block findInst u_lane0] getBBox]
set east [[$block findInst u_lane3] getBBox]
set top [ord::dbu_to_microns [$die yMax]]
save_image -resolution 0.01 -area [list 0 58 [expr {[ord::dbu_to_microns [$west xMin]] + 6}] $top] \
  $::env(OUT_PREFIX).west_bay.png
save_image -resolution 0.01 \
  -area [list [expr {[ord::dbu_to_microns [$east xMax]] - 6}] 58 [ord::dbu_to_microns [$die xMax]] $top] \
  $::env(OUT_PREFIX).east_bay.png

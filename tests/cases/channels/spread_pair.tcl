# Bad floorplan for check_channels.tcl: the west pair 16 um apart, slice 2 unmirrored.
read_db build/wpf_top/pdn.odb
set block [ord::get_db_block]

set north [$block findInst u_slice1]
$north setPlacementStatus PLACED
lassign [$north getLocation] x y
$north setLocation $x [expr {$y + [ord::microns_to_dbu 12.0]}]

set east [$block findInst u_slice2]
$east setPlacementStatus PLACED
$east setOrient R0

file mkdir build/checks
write_db build/checks/channels_spread_pair.odb

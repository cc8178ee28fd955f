# expect: utilization/amo_top/channel_u_slice0_u_slice1
# env: CHECK_LEVEL=amo_top
# The west slice moves 1 um further west, which widens the vertical channel.
set slice [[ord::get_db_block] findInst u_slice0]
lassign [$slice getLocation] x y
$slice setPlacementStatus PLACED
$slice setLocation [expr {$x - [[ord::get_db_block] getDbUnitsPerMicron]}] $y

# After global placement, sixteen lanes

source $::env(CDP_FLOW)/post_global_place.tcl

# Release the reset synchronizer for legalization
foreach inst $::cdp_reset_root {
  $inst setPlacementStatus PLACED
}

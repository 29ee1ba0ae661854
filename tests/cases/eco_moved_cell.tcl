# The trial's mapping with one spare turned over, which the stage must refuse
source tests/cases/eco_trial/map.tcl
set turned [eco_spare INVx2_ASAP7_75t_L $here]
$turned setDoNotTouch 0
$turned setPlacementStatus PLACED
$turned setOrient [expr {[$turned getOrient] eq "R0" ? "MX" : "R0"}]

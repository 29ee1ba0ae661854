# FLOORPLAN
# The portrait block's instances stand west to east, their north edges
# abutted to the block upstream and the ring corridor along their south
# edges. Sizes in um, each the smallest that routed. Every instance origin is
# a multiple of 0.432 um in x and 2.16 um in y, so a channel is 0.108 um plus
# a multiple of 0.432 um and the corridor a multiple of 2.16 um.
# The channel is the first step past 1.0 um. The blocks' M8 obstructions are
# wide metal, and the deck asks 1.0 um between them: at 0.972 um the global
# route converged but each channel kept an M8 spacing violation from block to
# block.
set west_strip [env_or TRIAL_WEST_STRIP 0.864]
set channel [env_or TRIAL_CHANNEL 1.404]
set corridor [env_or TRIAL_CORRIDOR 2.16]
set north_strip [env_or TRIAL_NORTH_STRIP 1.62]
# The east strip holds the only M5 pairs that rise to Pad.
set east_strip [env_or TRIAL_EAST_STRIP 1.89]

# Timer settings of the hand-off timing models. laypnr's timer lowers a gate's
# early delay where several of its inputs can switch together
# (sta_joint_inputs, on by default); OpenSTA, which times the block flat in
# sign-off, in the hand-off checks and at the chip, does not. With it on, the
# 1.15 GHz grade's FF model read cfg_load's hold 2.99 ps under flat timing:
# the OAI22xp5 _61783_ ahead of u_cfg_ring.ring[622] had an early A1 to Y
# delay of 10.60 ps against 13.72 ps, which its own report_dcalc and OpenSTA
# both gave. The models are written with it off, so that they reproduce flat
# timing of the same layout.
set ::sta_joint_inputs 0
puts "model timer: joint input switching off (sta_joint_inputs $::sta_joint_inputs)"

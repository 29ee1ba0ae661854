# FRAME PARITY
# frame_taken turns on each frame start taken at the output port:
#   next = ~rst & (frame_taken ^ (m_axis_tvalid & m_axis_tready & out_word[60]))
# and bit 60 shows frame_taken ^ out_word[60]. Registers give QN only, so
# their complements are the nets at hand.
set valid_flop [eco_inst u_axis_out.m_axis_tvalid]
set start_flop [eco_inst {u_axis_out.out_word[60]}]
set reset_flop [eco_inst {u_core_reset_sync.stage[2]}]
set port_buffer [[eco_driver [eco_port_net {m_axis_tdata[60]}]] getInst]
set valid_n [eco_pin_net $valid_flop QN]
set start_n [eco_pin_net $start_flop QN]

# The cluster nearest the output register's frame start bit
set flop [eco_spare SDFHx1_ASAP7_75t_L [eco_centre $start_flop]]
set here [eco_centre $flop]
set taken_n [eco_output $flop QN frame_taken_n]

set inverter [eco_spare INVx2_ASAP7_75t_L $here]
eco_connect $inverter A $taken_n
set taken [eco_output $inverter Y frame_taken]

set inverter [eco_spare INVx2_ASAP7_75t_L $here]
eco_connect $inverter A $start_n
set start [eco_output $inverter Y frame_start]

# Toggle on a frame start taken, clear in reset
set gate [eco_spare NOR2x1_ASAP7_75t_L $here]
eco_connect $gate A $valid_n
eco_connect $gate B $start_n
set valid_start [eco_output $gate Y frame_start_valid]

# m_axis_tready starts some of the block's most critical paths. The tap is
# taken on a branch with 60 ps of setup slack, else on the one with the most,
# through a buffer beside the branch's driver, so that the wire to this
# cluster loads the buffer and not the branch.
set ready [eco_nearest_copy [eco_port_net m_axis_tready] 0 $here 60]
set ready [eco_tap $ready BUFx2_ASAP7_75t_L frame_ready]

set gate [eco_spare NAND2x1_ASAP7_75t_L $here]
eco_connect $gate A $valid_start
eco_connect $gate B $ready
set take_n [eco_output $gate Y frame_start_take_n]

set gate [eco_spare XOR2x1_ASAP7_75t_L $here]
eco_connect $gate A $take_n
eco_connect $gate B $taken
set hold_n [eco_output $gate Y frame_taken_hold_n]

set gate [eco_spare NOR2x1_ASAP7_75t_L $here]
eco_connect $gate A [eco_nearest_copy [eco_pin_net $reset_flop QN] 1 $here]
eco_connect $gate B $hold_n
eco_connect $flop D [eco_output $gate Y frame_taken_next]

# Bit 60 through the port's own buffer
set gate [eco_spare AOI22x1_ASAP7_75t_L $here]
eco_connect $gate A1 $taken
eco_connect $gate A2 $start
eco_connect $gate B1 $taken_n
eco_connect $gate B2 $start_n
eco_connect $port_buffer A [eco_output $gate Y frame_parity]

# Clock, scan enable and chain of its neighbours on the core clock
eco_connect $flop CLK [eco_clock_leaf [eco_pin_net $valid_flop CLK] $here]
eco_connect $flop SE [eco_nearest_copy [eco_port_net scan_en] 0 $here]
eco_splice_scan $flop

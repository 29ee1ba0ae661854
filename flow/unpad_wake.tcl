source flow/settings.tcl
source flow/procs.tcl

# The wake flop is moved from its leaf of the tree onto the clock port's own
# net, the short ungated branch without delay cells, and saved beside the
# flow's stages for the clock report.
read_db $flow_dir/8_cts.odb
set block [ord::get_db_block]
set wake [$block findInst {wake$_DFF_P_}]
set clock_pin [$wake findITerm CLK]
set port_net [[$block findBTerm clk] getNet]
$clock_pin disconnect
$clock_pin connect $port_net
puts "wake flop moved onto [$port_net getName]"
write_db $flow_dir/unpadded_wake.odb

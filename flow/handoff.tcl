source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] procs.tcl]
source [file join [file dirname [info script]] closing.tcl]
set_thread_count [env_or THREADS 4]
set handoff_dir [env_or HANDOFF_DIR build/handoff]
file mkdir $handoff_dir

# DESIGN
load_corners 11_final
puts "constraints: func $sdc_file, shift $shift_sdc_file"

# ABSTRACT
# Every layer that the block draws on is blocked over the whole die, pins
# included, so the top routes nothing across the block. The chip's abstract
# is this one opened around each pin (flow/handoff_lef.py).
file mkdir $handoff_dir/abstract
write_abstract_lef -bloat_occupied_layers $handoff_dir/abstract/$design.lef

# NETLISTS
write_verilog $handoff_dir/$design.v
write_verilog -include_pwr_gnd $handoff_dir/$design.pg.v

# PARASITICS
# The platform's extraction rules hold a single model, so the maximum and the
# minimum RC files are the same extraction.
extract_parasitics -ext_model_file $rcx_rules
write_spef $handoff_dir/$design.max.spef
file copy -force $handoff_dir/$design.max.spef $handoff_dir/$design.min.spef
read_spef $handoff_dir/$design.max.spef

# SLACK
report_worst_slack -max
report_worst_slack -min

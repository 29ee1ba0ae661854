source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] procs.tcl]
source [file join [file dirname [info script]] closing.tcl]
set_thread_count [env_or THREADS 4]
set handoff_dir [env_or HANDOFF_DIR build/handoff]
set mode [env_or MODE func]
set corner [env_or CORNER ss]
set model_sdc [env_or MODEL_SDC $handoff_dir/model/${design}_$mode.sdc]
set spef_file [env_or SPEF $handoff_dir/$design.[dict get {ss max ff min} $corner].spef]

# DESIGN
# One corner a session: with both loaded, the fast model takes the slow
# clock-to-output and hides hold at the top.
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
  read_liberty -corner $corner $lib
}
read_liberty -corner $corner $macro_lib
read_db $flow_dir/11_final.odb
read_spef $spef_file

strict_queries
if {[catch {read_sdc $model_sdc} message]} {
  puts "Error: $message"
  exit 1
}
relaxed_queries
puts [format "clk period %.0f ps from %s" [get_property [get_clocks clk] period] $model_sdc]
# The output load of the constraints is timed wrongly until the parasitics
# are read again.
read_spef $spef_file
set sta_recovery_removal_checks_enabled 1
# The timer settings that make the model's delays those of flat timing come
# from the file that MODEL_TIMER_SETTINGS names; without it no model is written.
set timer_settings [env_or MODEL_TIMER_SETTINGS ""]
if {$timer_settings eq "" || ![file isfile $timer_settings]} {
  puts "Error: MODEL_TIMER_SETTINGS names no file ('$timer_settings')"
  exit 1
}
source $timer_settings

# MODEL
report_worst_slack -max
report_worst_slack -min
write_timing_model -corner $corner -library_name ${design}_${mode}_$corner -cell_name $design \
  $handoff_dir/${design}_${mode}_$corner.lib

set root [file dirname [file dirname [file normalize [info script]]]]
set top lionfish_cac
set parameters {}
set out $root/build/synth
set rtl [glob $root/rtl/*.v]
set sdc $root/constraints/lionfish_cac_func.sdc
set like {}

# Sizing runs and trials pass -window_cols, -out, -rtl or -sdc. A metal-only ECO passes -like with
# the choices that the start's synthesis reported, so that the patched RTL is built as the start
# was wherever it is the same.
foreach {option value} $argv {
    switch -- $option {
        -window_cols { set parameters [list -parameter WINDOW_COLS=$value] }
        -out { set out [file normalize $value] }
        -rtl { set rtl [glob [file normalize $value]/*.v] }
        -sdc { set sdc [file normalize $value] }
        -like {
            set like [file normalize $value]
            if {![file isfile $like]} { error "synth.tcl: no choices file $like" }
        }
        default { error "synth.tcl: unknown option $option" }
    }
}
file mkdir $out
set_thread_count 4

# LIBRARIES
# Standard cells come first so that their ps and fF set the units.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# CELLS
# DFFHQx4 and DFFLQx4 have no scan twin, and the scan flops, latches, asynchronous flops and delay
# cells belong to later steps. The xp33 cells leave too little room for pin access.
set_dont_use {*DFFHQx4* *DFFLQx4* *DFFASRHQN* SDF* DHL* DLL* HB* *xp33*}

# DESIGN
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top $top {*}$parameters $rtl
read_sdc -read_dir /opt/signoff $sdc

# Clock gates are instantiated by hand, and an always-open one would otherwise be removed.
# Registers (named with a tag such as $_DFF_P_) have no cell type yet and are skipped.
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
    if {[string match {*$_*} [get_name $cell]]} continue
    if {[string match ICG* [get_property $cell ref_name]]} { lappend clock_gates $cell }
}
set_dont_touch $clock_gates

# SYNTHESIS
# Paths are built 5% longer than the constraints derate them, as room for what placement loses.
set_layout_estimate -figures {derate 0.05}
if {$like eq ""} {
    synthesize -effort high -stages $out/stages
} else {
    synthesize -effort high -stages $out/stages -like $like
}

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_cell_usage -flat > $out/cells_flat.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
report_check_types > $out/electrical.txt
write_register_record $out/registers.tsv
# How operators were built and registers' polarities, for an ECO's synthesis -like this one
report_choices > $out/choices.txt

# NETLIST
write_netlist $out/$top.v

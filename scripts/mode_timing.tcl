# Feijoa-CLE timing of one mode on a stage database

source flow/settings.tcl
set_thread_count 4
source $platform_dir/liberty_suppressions.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
set parasitics $::env(PARASITICS)

# Technology, cells and SRAM
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef

# Load the slow and fast corners, with the SRAM's only view in both
define_corners ss ff
foreach corner {ss ff} {
    set process [string toupper $corner]
    foreach vt $place_vts {
        foreach lib [vt_libs $vt] {
            read_liberty -corner $corner [string map [list _SS_ _${process}_] $lib]
        }
    }
    read_liberty -corner $corner $macro_lib
}

read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Estimate the wires as the stage did
if {$parasitics eq "placement"} {
    estimate_parasitics -placement
} elseif {$parasitics eq "global_routing"} {
    if {![grt::have_routes]} {
        error "$stage.odb holds no global route"
    }
    estimate_parasitics -global_routing
} else {
    error "unknown parasitics: $parasitics"
}

# Report the worst paths and the slack of each check
set report $report_dir/${stage}_$mode.rpt
report_checks -path_delay max -corner ss -group_path_count 5 -format end -digits 1 > $report
report_checks -path_delay min -corner ff -group_path_count 5 -format end -digits 1 >> $report
report_checks -path_delay max -corner ss -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -corner ff -fields {slew cap fanout} -digits 1 >> $report
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]
set line [format "%s mode after %s: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" $mode $stage $setup $hold]
puts $line
set handle [open $report a]
puts $handle $line
close $handle

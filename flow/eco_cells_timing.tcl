# Feijoa-CLE timing around a cell change

source flow/settings.tcl
set_thread_count 4
source $platform_dir/liberty_suppressions.tcl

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

# Read the database before or after the change
# Extraction rewrites every wire and drops the router's patches, so this session never writes the database.
set pass $::env(ECO_CELLS_PASS)
set mode [expr {[info exists ::env(ECO_CELLS_MODE)] ? $::env(ECO_CELLS_MODE) : "func"}]
if {$pass eq "before"} {
    set database [expr {[info exists ::env(ECO_CELLS_INPUT)] ? $::env(ECO_CELLS_INPUT) : "$build_dir/final.odb"}]
    set spef $build_dir/eco_cells_input.spef
} elseif {$pass eq "after"} {
    set database $build_dir/eco_cells.odb
    set spef $build_dir/eco_cells.spef
} else {
    error "ECO_CELLS_PASS must be before or after, not $pass"
}
puts "$pass, $mode mode: $database"
read_db $database
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Extract the routed wires in the functional session and time both corners
# The shift session reads the functional session's SPEF of the same database.
if {$mode eq "func"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
} elseif {![file exists $spef]} {
    error "no SPEF at $spef for the $mode mode"
}
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}
set slack {}
foreach {scene side name} {ss max setup ff min hold} {
    set scene_object [sta::find_scene $scene]
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene_object $side]]
    dict set slack $name $worst
    puts [format "%s, %s, %s at %s: WNS %.1f ps, TNS %.1f ps" $pass $mode $name [string toupper $scene] $worst \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene_object $side]]]
}

# List the endpoints under the hold target
# Shift is held to met hold only, because the repair aims at the target in the functional mode.
set hold_target [expr {[info exists ::env(ECO_CELLS_HOLD_TARGET)] && $::env(ECO_CELLS_HOLD_TARGET) ne "" ?
    $::env(ECO_CELLS_HOLD_TARGET) : 0.0}]
if {$mode ne "func"} {
    set hold_target 0.0
}
puts "$pass: endpoints under $hold_target ps of hold slack at FF"
report_checks -path_delay min -scenes ff -slack_max $hold_target -group_path_count 200 -endpoint_path_count 1 \
    -format end -digits 1
set report_file $report_dir/eco_cells_${pass}_${mode}_timing.rpt
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_file
report_checks -path_delay min -scenes ff -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $report_file
puts "$pass: worst paths in $report_file"

# Count the electrical violators
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
set violators [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
    [sta::max_fanout_violation_count]}]
puts "$pass: slew, capacitance and fanout violators: $violators"

# Hold the changed block to its targets
if {$pass eq "after"} {
    set failures {}
    if {[dict get $slack setup] < 0.0} {
        lappend failures [format "setup at SS is %.1f ps" [dict get $slack setup]]
    }
    if {[dict get $slack hold] < $hold_target} {
        lappend failures [format "hold at FF is %.1f ps, under the target of %s ps" [dict get $slack hold] $hold_target]
    }
    if {$violators > 0} {
        lappend failures "$violators slew, capacitance or fanout violators"
    }
    if {[llength $failures]} {
        error "cell change missed its targets: [join $failures {, }]"
    }
    puts "after, $mode mode: setup, hold and electrical targets met"
}

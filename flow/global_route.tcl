# Feijoa-CLE global routing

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

read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Free the scan enable for hold repair
# Shift counts its minimum input delay from the mean clock arrival as this mode does, so the hold of the core's scan
# enable pins is the same in both, and repairing it here serves shift. Its setup is timed in shift only, where it has
# 10 ns, so it is cut here.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Keep signals on M2 to M7 and the tree on M4 to M7, so that M8 and M9 carry only the supply straps
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# Route
set congestion_report $report_dir/grt_congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion -verbose

# Repair with the routed parasitics, and reroute the nets that moved
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# Route the whole design again, and take the overflow from the router's final report
# The congestion report lists the edges of the two-dimensional route, some of which the layer assignment clears.
file delete $congestion_report
tee -variable route_output [list global_route -congestion_report_file $congestion_report -allow_congestion -verbose]
if {![regexp {Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_output -> overflow]} {
    error "the global route printed no congestion total"
}
puts "global route overflow: $overflow"

# Repair once more on the final route, and route only the repairs
# The full route moves wires, so the slack of the earlier repair no longer holds (run grt-10 lost 17 ps of setup and
# 31 ps of hold to it). Slew gets a margin, because a net of 82 loads came out of detailed routing 21% over its limit
# (run final-09), and hold gets 20 ps, because a margin of 10 left -5.5 ps after detailed routing (run eco-11). Nets
# are also cut at 100 um, because a scan enable net of 169 loads read 322 ps on the global route and 1.37 ns once
# extracted (run final-11).
estimate_parasitics -global_routing
global_route -start_incremental

# Split each wide net whose slew is near the limit
# A net of 40 loads or more whose worst load reads over 200 ps here gets a buffer for the half of its loads that lie
# farthest from its driver. One such net of 69 loads read 222 ps here and 333 ps once routed and extracted, its route
# a chain of 90 um on M2 to M5 with about 300 vias (run release-19), while no other net went past the margin below. A
# fanout limit of 64 in its place left fanout buffers up to 81 ps over the limit (run release-20). The names are given,
# since insert_buffer crashes while making one.
set split_nets 0
set units [[ord::get_db_tech] getDbUnitsPerMicron]
foreach net [get_nets *] {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] < 40 || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
        continue
    }
    set worst_slew 0.0
    foreach load $loads {
        set worst_slew [expr {max($worst_slew, [get_property $load slew_max])}]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$worst_slew <= 200.0 || [llength $driver] != 1} {
        continue
    }
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
    set ranked {}
    foreach load $loads {
        lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
        lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $load]
    }
    set far [lrange [lsort -integer -index 0 $ranked] [expr {[llength $ranked] / 2}] end]
    set centre_x 0.0
    set centre_y 0.0
    foreach entry $far {
        set centre_x [expr {$centre_x + [lindex $entry 1] / double([llength $far])}]
        set centre_y [expr {$centre_y + [lindex $entry 2] / double([llength $far])}]
    }
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -net $net -load_pins [lmap entry $far {lindex $entry 3}] \
        -buffer_name wide_split_$split_nets -net_name wide_split_net_$split_nets \
        -location [list [expr {$centre_x / $units}] [expr {$centre_y / $units}]]
    puts [format "split %s: %d loads, worst slew %.1f ps, %d loads moved to a buffer" [get_full_name $net] \
        [llength $loads] $worst_slew [llength $far]]
    incr split_nets
}
puts "wide nets split: $split_nets"

# Repair slew, setup and hold
repair_design -slew_margin 25 -cap_margin 20 -max_wire_length 100
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 20
detailed_placement
tee -variable route_output [list global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion -verbose]
if {[regexp {Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_output -> overflow]} {
    puts "global route overflow after the last repair: $overflow"
}
check_placement -verbose

# Check and repair antennas where the technology has rules
# The check is slow on guides, so it is skipped when no layer carries an antenna rule.
set antenna_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule]} {
        incr antenna_layers
    }
}
if {$antenna_layers} {
    set antenna_report $report_dir/grt_antennas.rpt
    if {[check_antennas -report_file $antenna_report]} {
        repair_antennas -iterations 5 -ratio_margin 30
        check_placement -verbose
    }
    puts "antenna violations after repair: [check_antennas -report_file $antenna_report]"
} else {
    puts "antenna check skipped: no layer of the technology has an antenna rule"
}

# Report slack at both corners
estimate_parasitics -global_routing
set timing_report $report_dir/grt_timing.rpt
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew cap fanout} -digits 1 > $timing_report
report_checks -path_delay min -scenes ff -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $timing_report
foreach {scene side label} {ss max setup ff min hold} {
    set scene_object [sta::find_scene $scene]
    set worst($label) [sta::time_sta_ui [sta::worst_slack_scene $scene_object $side]]
    puts [format "%s at %s: WNS %.1f ps, TNS %.1f ps" $label [string toupper $scene] $worst($label) \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene_object $side]]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
puts "worst paths in $timing_report"

# Go on to detailed routing only from a clean route with setup nearly met
# Otherwise the database is kept for inspection beside the congestion report, which lists each overflowing edge.
set setup_floor -50.0
if {$overflow > 0 || $worst(setup) < $setup_floor} {
    write_db $build_dir/grt_failed.odb
    error [format "global route left overflow %d and setup WNS %.1f ps (floor %.0f ps): see %s, %s and %s" \
        $overflow $worst(setup) $setup_floor $congestion_report $timing_report $build_dir/grt_failed.odb]
}
write_db $build_dir/grt.odb

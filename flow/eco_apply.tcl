# Feijoa-CLE threshold voltage swaps on the routed block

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

read_db $build_dir/drt.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Free the scan enable for hold repair
# Shift counts its minimum input delay from the mean clock arrival as this mode does, so the hold of the core's scan
# enable pins is the same in both, and repairing it here serves shift. Its setup is timed in shift only, where it has
# 10 ns, so it is cut here.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

set block [ord::get_db_block]
source flow/rename_cells.tcl

# Swap the listed cells
# No global router runs in this session, so the swapped cells keep their wires.
set handle [open $build_dir/eco_swaps.txt]
set swaps [split [string trim [read $handle]] \n]
close $handle
foreach swap $swaps {
    if {$swap eq ""} {
        continue
    }
    lassign $swap name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "cannot swap $name to $master_name"
    }
    $inst swapMaster $master
}
puts "threshold voltage swaps made: [llength $swaps]"
if {![design_is_routed]} {
    error "the swaps left nets without wires"
}

# Time the repaired block on its routed wires, which the swaps left as they were
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/eco_routed.spef
}
foreach {scene side name} {ss max setup ff min hold} {
    set scene_object [sta::find_scene $scene]
    puts [format "repaired, %s at %s: WNS %.1f ps, TNS %.1f ps" $name [string toupper $scene] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene_object $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene_object $side]]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
write_db $build_dir/eco.odb

# Feijoa-CLE timing repair on the routed block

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

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

source flow/rename_cells.tcl

# Time the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_routed.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/eco_routed.spef
}
proc report_slack {label} {
    foreach {scene side name} {ss max setup ff min hold} {
        set scene_object [sta::find_scene $scene]
        puts [format "%s, %s at %s: WNS %.1f ps, TNS %.1f ps" $label $name [string toupper $scene] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene_object $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene_object $side]]]
    }
}
report_slack "routed"

# Note each cell's master
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Find threshold voltage swaps that repair setup at SS
# A cell of another threshold voltage has the same outline and pins, so the routed wires can stay as they are. The
# resizer reports each swap to the global router, which must be started for it and then takes the swapped cells'
# wires off, so this session only lists the swaps and eco_apply.tcl makes them on the routed database.
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin 3 -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp

# Repair slew by threshold voltage
# A net over its slew limit on the routed wires gets a faster variant of its driver, which has the same outline and
# pins. Global routing repairs slew with a margin, yet two high-fanout nets came out of detailed routing up to 17 ps
# over the 320 ps limit (run eco-12). A swap stays only if it lowers the net's worst slew and leaves hold at FF no
# worse than before or no worse than met.
proc slew_violators {} {
    tee -variable report -quiet {report_check_types -max_slew -violators -digits 1}
    set pins {}
    foreach line [split $report \n] {
        if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+([-\d.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
            lappend pins $pin $slack
        } elseif {[string match *VIOLATED* $line]} {
            error "unparsed slew report line: $line"
        }
    }
    return $pins
}
proc net_worst_slew_slack {net} {
    tee -variable report -quiet [list report_check_types -max_slew -net $net -digits 1]
    set worst ""
    foreach line [split $report \n] {
        if {[regexp {^\S+\s+[-\d.]+\s+[-\d.]+\s+([-\d.]+)(\s+\((VIOLATED|MET)\))?\s*$} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    if {$worst eq ""} {
        error "no slew check reported for net [get_full_name $net]"
    }
    return $worst
}
proc hold_wns {} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]
}
# A driver goes one threshold voltage faster at a time, until its net has this much slew slack (ps)
set slew_swap_margin 10.0
set slew_swaps 0
set drivers {}
foreach {pin slack} [slew_violators] {
    # Report names carry unescaped brackets, which get_pins would read as a pattern
    set sta_pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
    if {[llength $sta_pin] != 1} {
        error "slew: cannot find pin $pin"
    }
    set net [get_nets -of_objects $sta_pin]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        set inst [sta::sta_to_db_inst $cell]
        dict set drivers [$inst getName] [list $inst $cell $net]
    }
}
puts "slew: [dict size $drivers] driving cells of nets over their limit"
dict for {name driver} $drivers {
    lassign $driver inst cell net
    set net_name [get_full_name $net]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} {
        puts "slew: $name ($master) has no other threshold voltage"
        continue
    }
    foreach faster [lrange {R L SL} [expr {[lsearch {R L SL} $vt] + 1}] end] {
        set before_slew [net_worst_slew_slack $net]
        set before_hold [hold_wns]
        set old [[$inst getMaster] getName]
        replace_cell $cell [lindex [get_lib_cells */${stem}$faster] 0]
        set after_slew [net_worst_slew_slack $net]
        set after_hold [hold_wns]
        if {$after_slew > $before_slew && ($after_hold >= min($before_hold, 0.0))} {
            puts [format "slew: %s %s -> %s, net %s slew slack %.1f -> %.1f ps, hold at FF %.1f -> %.1f ps" \
                $name $old ${stem}$faster $net_name $before_slew $after_slew $before_hold $after_hold]
            incr slew_swaps
            if {$after_slew >= $slew_swap_margin} {
                break
            }
        } else {
            replace_cell $cell [lindex [get_lib_cells */$old] 0]
            break
        }
    }
}
puts "slew: $slew_swaps threshold voltage swaps; left over the limit: [expr {[llength [slew_violators]] / 2}] pins"

# List the swaps, and fail on any other change
set swaps {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        error "the repair added $name"
    }
    set master [$inst getMaster]
    if {[dict get $masters $name] ne [$master getName]} {
        set old [[ord::get_db] findMaster [dict get $masters $name]]
        if {[$old getWidth] != [$master getWidth]} {
            error "the repair resized $name"
        }
        lappend swaps [list $name [$master getName]]
    }
}
if {[llength [$block getInsts]] != [dict size $masters]} {
    error "the repair removed cells"
}
set handle [open $build_dir/eco_swaps.txt w]
foreach swap $swaps {
    puts $handle $swap
}
close $handle
report_slack "with the swaps"
puts "threshold voltage swaps: [llength $swaps], listed in $build_dir/eco_swaps.txt"

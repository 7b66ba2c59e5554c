# Feijoa-CLE cell changes on the routed block

source flow/settings.tcl
set_thread_count 4
source $platform_dir/liberty_suppressions.tcl

# Report the time of each part as it ends
set part_start [clock milliseconds]
proc part_done {name} {
    set now [clock milliseconds]
    puts [format "part %s: %.1f s" $name [expr {($now - $::part_start) / 1000.0}]]
    set ::part_start $now
}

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

set input [expr {[info exists ::env(ECO_CELLS_INPUT)] ? $::env(ECO_CELLS_INPUT) : "$build_dir/final.odb"}]
read_db $input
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
if {![design_is_routed]} {
    error "$input is not routed"
}

# Time the input on its extracted parasitics
# They come from the SPEF of eco_cells_timing.tcl, because extraction in this session would rewrite every wire and drop
# the router's patches, and the detailed router then finds violations all over the block.
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/eco_cells_input.spef
}
proc report_slack {label} {
    foreach {scene side name} {ss max setup ff min hold} {
        set scene_object [sta::find_scene $scene]
        puts [format "%s, %s at %s: WNS %.1f ps, TNS %.1f ps" $label $name [string toupper $scene] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene_object $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene_object $side]]]
    }
}
report_slack "input"
part_done load

# Take the fill out, so that cells can move into the gaps
remove_fillers

# Note each cell's master, place and status, and each net's pins
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
}
set nets_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}

# Start the incremental global route, so that it follows every change below
global_route -start_incremental

# Apply the listed edits
# Each line is a Tcl list: resize CELL MASTER, move CELL X Y (lower left corner in um), or buffer MASTER PIN...
# which puts one buffer in front of the listed load pins.
set edits [expr {[info exists ::env(ECO_CELLS_EDITS)] ? $::env(ECO_CELLS_EDITS) : ""}]
if {$edits ne ""} {
    set handle [open $edits]
    set lines [split [read $handle] \n]
    close $handle
    foreach line $lines {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set arguments [lassign $line command]
        switch -- $command {
            resize {
                lassign $arguments name master_name
                set inst [$block findInst $name]
                set master [[ord::get_db] findMaster $master_name]
                if {$inst eq "NULL" || $master eq "NULL" || [llength $arguments] != 2} {
                    error "edit: cannot resize $name to $master_name"
                }
                $inst swapMaster $master
            }
            move {
                lassign $arguments name x y
                set inst [$block findInst $name]
                if {$inst eq "NULL" || [llength $arguments] != 3} {
                    error "edit: cannot move $name"
                }
                set dbu_per_micron [$block getDbUnitsPerMicron]
                $inst setLocation [expr {round($x * $dbu_per_micron)}] [expr {round($y * $dbu_per_micron)}]
                $inst setPlacementStatus PLACED
            }
            buffer {
                set pins [lassign $arguments master_name]
                set sta_pins {}
                foreach pin $pins {
                    set sta_pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
                    if {[llength $sta_pin] != 1} {
                        error "edit: cannot find pin $pin"
                    }
                    lappend sta_pins $sta_pin
                }
                # The cell has a Liberty view in each corner, and either names it
                set buffer_cell [lindex [get_lib_cells -quiet */$master_name] 0]
                if {$buffer_cell eq ""} {
                    error "edit: cannot find buffer $master_name"
                }
                # Without names of its own the command crashes, and with them it appends a number to each
                insert_buffer -buffer_cell $buffer_cell -load_pins $sta_pins -buffer_name eco_buffer -net_name eco_net
            }
            default {
                error "edit: unknown command in line: $line"
            }
        }
        puts "edit: $line"
    }
}

# Repair slew, capacitance and fanout on the extracted wires
# A threshold voltage swap cannot mend a net whose driver is too weak in every variant (run release-19: a BUFx6f
# with 44 loads still 13 ps over the slew limit in SLVT), so such a net gets a larger driver or a buffer here. The
# new wires are only estimated, and without a margin one buffer left 25 of those pins up to 8 ps over once routed,
# so the repair keeps a fifth of the limit in hand, which touches about 80 pins of that run.
repair_design -slew_margin 20
report_slack "repaired"
part_done repair_design

# Repair hold at FF up to the target
# The repair keeps setup at SS met on the parasitics it has, which are extracted for every net it leaves alone. It
# aims 5 ps above the target, because the new wires are only estimated until they are routed and extracted.
set hold_target [expr {[info exists ::env(ECO_CELLS_HOLD_TARGET)] ? $::env(ECO_CELLS_HOLD_TARGET) : ""}]
if {$hold_target ne ""} {
    repair_timing -hold -hold_margin [expr {$hold_target + 5.0}]
}
report_slack "edited"
part_done edits

# Legalize the new and changed cells only
# Every other cell is locked for the legalizer and gets its own status back afterwards.
proc master_pins {master} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] \
                    [$box yMax]
            }
        }
    }
    return $shapes
}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]} {
        lassign [dict get $cells_before $name] master location orient status
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $status eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
part_done legalize

# Find the cells that are new, moved or have other pins
set masters {}
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![dict exists $cells_before $name]} {
        dict set changed_cells $name added
        continue
    }
    lassign [dict get $cells_before $name] master_before location orient
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        dict set changed_cells $name moved
    } elseif {$master_before ne [$master getName]} {
        # A threshold voltage variant has the same pins, so its wires stay
        set old [[ord::get_db] findMaster $master_before]
        if {[master_pins $old] ne [master_pins $master]} {
            dict set changed_cells $name resized
        }
    }
}
set removed_cells 0
dict for {name cell} $cells_before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed_cells
    }
}
set counts {}
dict for {name change} $changed_cells {
    dict incr counts $change
}
puts "cells added, moved or resized: [dict size $changed_cells] ($counts), removed: $removed_cells"

# Take the wires off every net whose pins changed or moved
set changed_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
            set changed 1
        }
    }
    if {$changed} {
        lappend changed_nets $name
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "nets with changed pins: [llength $changed_nets]"

# Route the changed nets globally
global_route -end_incremental -allow_congestion
set unrouted {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
    }
}
set others 0
foreach name $unrouted {
    if {$name ni $changed_nets} {
        incr others
    }
}
puts "nets to route in detail: [llength $unrouted], of which $others without changed pins"
part_done global_route

# Route them in detail on a pinned thread count
# The router keeps every net that still has its wires and routes the others, and its later passes take up only
# wires next to a violation.
set_thread_count $route_threads
set drc_report $report_dir/eco_cells_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]

# Where the router stops on a pin without an access point (DRT-1231) of a net that kept its wires, a new cell
# beside it has taken the access that the old wires used. Destroy those nets' wires too and route again, at most
# three times; any other error, or a DRT-1231 whose pins cannot be read, stops the stage.
set attempts 0
while {[catch {tee -variable route_log [list detailed_route {*}$route_args]} message]} {
    incr attempts
    set matches [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {$message ne "DRT-1231" || $attempts > 3 || [llength $matches] == 0} {
        error "detailed routing failed after $attempts attempts: $message"
    }
    set destroyed {}
    foreach {- pin_name} $matches {
        set split [string last / $pin_name]
        set inst_name [string range $pin_name 0 [expr {$split - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "no instance for the pin $pin_name of DRT-1231"
        }
        set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "no net at the pin $pin_name of DRT-1231"
        }
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend destroyed [$net getName]
    }
    set destroyed [lsort -unique $destroyed]
    puts "detailed routing attempt $attempts stopped on [expr {[llength $matches] / 2}] pins without access points;\
        routing again with the wires of [llength $destroyed] more nets destroyed: [join $destroyed { }]"
}

# Repair antennas and route again, up to three times, where the technology has rules
set antenna_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule]} {
        incr antenna_layers
    }
}
set antenna_report $report_dir/eco_cells_antennas.rpt
set rounds 0
while {$antenna_layers && [check_antennas -report_file $antenna_report] && $rounds < 3} {
    repair_antennas -iterations 5 -ratio_margin 30
    detailed_route {*}$route_args
    incr rounds
}
set_thread_count 4
set violations [drt::detailed_route_num_drvs]
puts "detailed route violations: $violations, listed in $drc_report"
part_done detailed_route

# Fill every row gap again, as the finishing stage does
set fillers {}
foreach vt $place_vts {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose

# Connect every supply pin and check the grid
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}
part_done fill

# Check that every net is routed and the router left no violation
if {![design_is_routed]} {
    error "some nets are not routed"
}
if {$violations > 0} {
    error "detailed routing left $violations violations"
}

# Write the database, DEF and netlist
source flow/rename_cells.tcl
write_db $build_dir/eco_cells.odb
write_def $build_dir/eco_cells.def
set physical_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend physical_masters [$master getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical_masters] $build_dir/eco_cells.v
report_design_area
part_done write

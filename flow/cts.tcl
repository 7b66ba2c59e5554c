# Feijoa-CLE clock tree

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

read_db $build_dir/stitch.odb
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]

# Clock nets below a port, with the instances that each one drives
# The walk passes buffers and inverters, and clock gates too when gated is set.
proc clock_nets {port gated} {
    set found {}
    set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            lappend loads $inst
            set master [[$inst getMaster] getName]
            set output NULL
            if {[regexp {^(BUF|INV|HB)} $master]} {
                set output [$inst findITerm Y]
            } elseif {$gated && [string match ICG* $master]} {
                set output [$inst findITerm GCLK]
            }
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
        dict set found $net $loads
    }
    return $found
}

# Register or SRAM at the end of a clock net
proc is_sink {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master isSequential] && ![string match ICG* [$master getName]]}]
}

# Split each wide clock gate into one gate for each cluster of its registers
# The tree builder gives a gate with hundreds of registers a subtree of its own and delays every other branch to
# match it. One gate for each compact cluster, placed among its registers, puts the gates at the leaf level.
proc split_sinks {sinks size span} {
    set count [llength $sinks]
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= $size && $width + $height <= $span || $count == 1} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set groups [expr {max(2, ($count + $size - 1) / $size)}]
    set first [expr {$count * ($groups / 2) / $groups}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$first - 1}]] $size $span] \
        [split_sinks [lrange $sorted $first end] $size $span]]
}

# Place a cell at the centre of a group of sinks
proc place_at_centre {inst group} {
    set x 0
    set y 0
    foreach sink $group {
        set x [expr {$x + [lindex $sink 1] / [llength $group]}]
        set y [expr {$y + [lindex $sink 2] / [llength $group]}]
    }
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

# Port behind a net, through buffers, or an empty string
proc net_root {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Scan enable net for a clone of a clock gate: the one that the first of its registers takes
# A clone that kept the gate's own test enable net hung on the buffer that placement gave the original gate, and one
# such net of 169 loads spread over the core read 1.29 ns of slew once routed (run final-11). The registers' nets
# are local, and the check below makes sure that both come from the same port.
proc local_scan_enable {gate group} {
    set gate_net [[$gate findITerm SE] getNet]
    set port [net_root $gate_net]
    foreach sink $group {
        set register [[lindex $sink 0] getInst]
        set pin [$register findITerm SE]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
            continue
        }
        if {$port ne "" && [net_root [$pin getNet]] eq $port} {
            return [$pin getNet]
        }
    }
    puts "clock gate [$gate getName]: no register of the clone takes the gate's test enable, which stays on [$gate_net getName]"
    return $gate_net
}

set clock_gate_cell ICGx4_ASAP7_75t_L
set clock_leaf_cell BUFx6f_ASAP7_75t_L
set clock_cluster 16
set clock_cluster_span 40
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gates_before 0
set gates_after 0
set gated_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    incr gates_before
    set output [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {![[[$iterm getInst] getMaster] isSequential]} {
            error "clock gate [$inst getName] drives [[$iterm getInst] getName], which is not a register"
        }
        lassign [$iterm getAvgXY] ok x y
        lappend sinks [list $iterm $x $y]
    }
    $inst swapMaster $gate_master
    set part 0
    foreach group [split_sinks $sinks $clock_cluster [expr {round($clock_cluster_span * $units)}]] {
        if {$part == 0} {
            set gate $inst
            set scan_enable [local_scan_enable $inst $group]
            [$inst findITerm SE] disconnect
            [$inst findITerm SE] connect $scan_enable
        } else {
            set gate [odb::dbInst_create $block $gate_master [$inst getName]_$part]
            foreach pin {CLK ENA} {
                [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            [$gate findITerm SE] connect [local_scan_enable $inst $group]
            set net [odb::dbNet_create $block [$output getName]_$part]
            $net setSigType CLOCK
            [$gate findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
        }
        place_at_centre $gate $group
        lappend gated_nets [[$gate findITerm GCLK] getNet]
        incr part
        incr gates_after
    }
}
puts "clock gates: $gates_before split into $gates_after of $clock_gate_cell, up to $clock_cluster registers each"
global_connect
detailed_placement
check_placement -verbose

# Drive the ungated registers through leaf buffers, one for each cluster
# With the gates at the leaf level, every register then sits one cell below the tree, and the tree builder sees a
# single kind of sink.
set leaf_master [[ord::get_db] findMaster $clock_leaf_cell]
set leaf_buffers 0
foreach port {clk apb_clk} {
    set root [[$block findBTerm $port] getNet]
    set sinks {}
    foreach iterm [$root getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
            lassign [$iterm getAvgXY] ok x y
            lappend sinks [list $iterm $x $y]
        }
    }
    if {[llength $sinks] <= $clock_cluster} {
        continue
    }
    foreach group [split_sinks $sinks $clock_cluster [expr {round($clock_cluster_span * $units)}]] {
        set buffer [odb::dbInst_create $block $leaf_master ${port}_leaf_buffer_$leaf_buffers]
        [$buffer findITerm A] connect $root
        set net [odb::dbNet_create $block ${port}_leaf_$leaf_buffers]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
        }
        place_at_centre $buffer $group
        lappend gated_nets $net
        incr leaf_buffers
    }
}
puts "leaf buffers for ungated registers: $leaf_buffers of $clock_leaf_cell"
global_connect
detailed_placement
check_placement -verbose

# Take the SRAM clock pins off the net
# A fakeram clock pin loads a buffer like 56 flops, so it is hung on the tree after the tree is built.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    set pin [$inst findITerm clk]
    lappend sram_pins $pin
    $pin disconnect
}
puts "SRAM clock pins taken off the tree: [llength $sram_pins]"

# Build no tree below the gates and leaf buffers
# The nets are handed over as database objects, because get_nets reads the escaped brackets of their names as patterns.
foreach net $gated_nets {
    cts::set_skip_clock_nets $net
}

# Build one tree for each clock from its port over the leaf cells
# Only LVT cells are left usable meanwhile, because the long-wire repair of the root nets picks its own buffers.
set other_vts {*_ASAP7_75t_R *_ASAP7_75t_SL}
set_dont_use $other_vts
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none -no_insertion_delay
unset_dont_use $other_vts
set_dont_use $dont_use_cells

# Driver of a net, or NULL
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Clock each SRAM pair through a buffer at its pins, from the nearest net one level above those that feed the leaf cells
# The pair then sees the clock one buffer ahead of the registers that launch into it. Its inputs need 50 ps of hold,
# and hung level with the registers it was clocked 10.5 ps after them on average (run final-14), which took 1,416
# hold buffers, while its setup paths in and out kept 575 and 382 ps (run release-17). The buffer carries the pair's
# 50 fF, so that the upper net sees a single buffer input.
set leaf_nets {}
foreach net $gated_nets {
    set leaf_cell [driver_of $net]
    set input [$leaf_cell findITerm [expr {[string match ICG* [[$leaf_cell getMaster] getName]] ? "CLK" : "A"}]]
    set leaf_net [$input getNet]
    set leaf_driver [driver_of $leaf_net]
    if {$leaf_driver ne "NULL" && [string match BUF* [[$leaf_driver getMaster] getName]]} {
        set leaf_net [[$leaf_driver findITerm A] getNet]
    }
    dict set leaf_nets $leaf_net 1
}
set pairs {}
foreach pin $sram_pins {
    regexp {bank\D*(\d+)} [[$pin getInst] getName] -> bank
    dict lappend pairs $bank $pin
}
set sram_buffer BUFx12f_ASAP7_75t_L
dict for {bank pins} $pairs {
    set pin_x 0
    set pin_y 0
    foreach pin $pins {
        lassign [$pin getAvgXY] ok x y
        set pin_x [expr {$pin_x + $x / [llength $pins]}]
        set pin_y [expr {$pin_y + $y / [llength $pins]}]
    }
    set tap NULL
    set tap_distance 0
    foreach net [dict keys $leaf_nets] {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            continue
        }
        set box [$driver getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
        if {$tap eq "NULL" || $distance < $tap_distance} {
            set tap $net
            set tap_distance $distance
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_buffer] sram_clock_buffer_$bank]
    set core [$block getCoreArea]
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set buffer_x [expr {int(min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width))}]
    set buffer_y [expr {int(min(max($pin_y - $height, [$core yMin]), [$core yMax] - $height))}]
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $tap
    set sram_net [odb::dbNet_create $block sram_clock_$bank]
    $sram_net setSigType CLOCK
    [$buffer findITerm Y] connect $sram_net
    foreach pin $pins {
        $pin connect $sram_net
    }
    puts [format "bank %s: SRAM clock buffer fed from %s, whose driver is %.1f um from the pins" \
        $bank [$tap getName] [expr {double($tap_distance) / $units}]]
}
global_connect

# Give the upper levels of each tree double spacing
# Their width stays at the minimum, because the width tables of M4 to M7 allow no width between one and five
# times the minimum (0.024 and 0.12 um on M4 and M5, 0.032 and 0.16 um on M6 and M7).
set widths {}
set spacings {}
for {set level [[$tech findLayer [lindex $clock_layers 0]] getRoutingLevel]} \
    {$level <= [[$tech findLayer [lindex $clock_layers 1]] getRoutingLevel]} {incr level} {
    set layer [$tech findRoutingLayer $level]
    lappend widths [$layer getName] [expr {double([$layer getWidth]) / $units}]
    lappend spacings [$layer getName] [expr {2.0 * [$layer getSpacing] / $units}]
}
create_ndr -name clock_spaced -width $widths -spacing $spacings
set rule [$block findNonDefaultRule clock_spaced]
set upper 0
foreach port {clk apb_clk} {
    dict for {net loads} [clock_nets $port 1] {
        set leaf 0
        foreach inst $loads {
            if {[is_sink $inst]} {
                set leaf 1
                break
            }
        }
        if {!$leaf} {
            $net setNonDefaultRule $rule
            incr upper
        }
    }
}
puts "clock nets on double spacing: $upper"

# Read the constraints again
# Port budgets then count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Free the scan enable for hold repair
# Shift counts its minimum input delay from the mean clock arrival as this mode does, so the hold of the core's scan
# enable pins is the same in both, and repairing it here serves shift. Its setup is timed in shift only, where it has
# 10 ns, so it is cut here.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Time the built tree
estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 1

# Reorder the scan chains by clock leaf, unless CHAIN_ORDER=stitch keeps the order of the stitching stage
if {[info exists ::env(CHAIN_ORDER)] && $::env(CHAIN_ORDER) eq "leaf"} {
    source flow/scan_reorder.tcl
}

# Repair the scan wires and the rest, then setup at SS
repair_design
repair_timing -setup -repair_tns 100

# Repair hold at FF
# The repair stops at its buffer limit on a badly skewed tree. The stage then goes on, and the slack report shows
# what is left.
if {[catch {repair_timing -hold -hold_margin 10} message]} {
    puts "hold repair stopped: $message"
}

# Legalize the repair
detailed_placement
optimize_mirroring
check_placement -verbose

# Report slack at both corners
estimate_parasitics -placement
set timing_report $report_dir/cts_timing.rpt
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew cap fanout} -digits 1 > $timing_report
report_checks -path_delay min -scenes ff -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $timing_report
foreach {scene side label} {ss max setup ff min hold} {
    set scene_object [sta::find_scene $scene]
    puts [format "%s at %s: WNS %.1f ps, TNS %.1f ps" $label [string toupper $scene] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene_object $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene_object $side]]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "worst paths in $timing_report"
write_db $build_dir/cts.odb

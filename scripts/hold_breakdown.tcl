# Feijoa-CLE hold buffers and near hold endpoints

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

# Read the database and its parasitics
# PARASITICS is placement or global_routing for the flow's own estimates, or else a SPEF file read at both corners.
# WIRE_RC names a script of layer values that is sourced after the platform's, as a stage that calibrates them does.
# EARLIER names the database of an earlier stage, whose hold buffers are then told apart from this stage's.
foreach name {CHECKPOINT PARASITICS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "set $name"
    }
}
set checkpoint $::env(CHECKPOINT)
set parasitics $::env(PARASITICS)
puts "hold breakdown of $checkpoint, parasitics $parasitics"
read_db $checkpoint
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Free the scan enable as the flow's repairs do
# Its hold in shift is its hold here, and its setup is timed in shift only.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(WIRE_RC)] && $::env(WIRE_RC) ne ""} {
    source $::env(WIRE_RC)
    puts "layer values of $::env(WIRE_RC)"
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
if {$parasitics in {placement global_routing}} {
    estimate_parasitics -$parasitics
} elseif {[file exists $parasitics]} {
    foreach corner {ss ff} {
        read_spef -corner $corner $parasitics
    }
} else {
    error "PARASITICS must be placement, global_routing or a SPEF file: $parasitics"
}
set block [ord::get_db_block]

# Report the slack that the classes are taken against
foreach {scene side label} {ss max setup ff min hold} {
    set scene_object [sta::find_scene $scene]
    puts [format "%s at %s: WNS %.1f ps, TNS %.1f ps" $label [string toupper $scene] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene_object $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene_object $side]]]
}

# Name of a pin as the cone walk sees it
proc pin_key {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
        return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [get_full_name $pin]
}

# Clock pin of an instance, the input on a clock net
proc clock_iterm {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
    error "[$inst getName] has no clock pin on a clock net"
}

# Leaf clock cell of an instance: the gate or buffer that drives its clock pin
proc clock_leaf {inst} {
    set net [[clock_iterm $inst] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    error "clock net [$net getName] of [$inst getName] has no driving cell"
}

# Early and late clock arrival at FF at the clock pin of the cell that holds a pin
proc clock_arrival {pin} {
    set cell [get_cells -of_objects $pin]
    set name [[[clock_iterm [sta::sta_to_db_inst $cell]] getMTerm] getName]
    set clock_pin [get_pins -of_objects $cell -filter "name == $name"]
    set vertex [lindex [$clock_pin vertices] 0]
    set arrivals {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ ff \S+ \S+ \^ \(clock prop\)} [$path tag]]} {
                lappend arrivals [sta::time_sta_ui [$path arrival]]
            }
        }
        $paths finish
    }
    if {![llength $arrivals]} {
        error "no clock arrival at FF on [get_full_name $clock_pin]"
    }
    return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Class of a hold endpoint, from the pin that it ends on and the pin that its worst path starts from
proc endpoint_class {end_pin start_pin} {
    set end_iterm [sta::sta_to_db_pin $end_pin]
    set start_iterm [sta::sta_to_db_pin $start_pin]
    if {$end_iterm eq "NULL"} {
        return output
    }
    set end_master [[$end_iterm getInst] getMaster]
    set end_term [[$end_iterm getMTerm] getName]
    if {[$end_master isBlock]} {
        return sram
    }
    if {[regexp {^(SDF|ICG)} [$end_master getName]] && $end_term eq "SE"} {
        return enable
    }
    if {$start_iterm eq "NULL"} {
        return input
    }
    set start_master [[$start_iterm getInst] getMaster]
    if {![$start_master isSequential] && ![$start_master isBlock]} {
        error "hold path to [get_full_name $end_pin] starts at [get_full_name $start_pin], which is no register"
    }
    if {[string match SDF* [$end_master getName]] && $end_term eq "SI"} {
        return scan
    }
    if {[string match ICG* [$end_master getName]] && $end_term eq "ENA"} {
        return gate
    }
    if {[$end_master isSequential] && $end_term eq "D"} {
        return register
    }
    error "no class for the hold endpoint [get_full_name $end_pin] ([$end_master getName] $end_term)"
}

# Take the worst hold path of every endpoint at FF
# The clock arrivals are looked up only for endpoints within near_hold (ps) of hold.
set near_hold 20.0
puts "hold paths at FF: searching"
set path_ends [find_timing_paths -path_delay min -scenes ff -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 1e9]
set endpoints {}
foreach path_end $path_ends {
    set end_pin [get_property $path_end endpoint]
    set start_pin [get_property $path_end startpoint]
    set class [endpoint_class $end_pin $start_pin]
    set slack [sta::time_sta_ui [$path_end slack]]
    set start_iterm [sta::sta_to_db_pin $start_pin]
    set end_iterm [sta::sta_to_db_pin $end_pin]
    set launch [expr {$start_iterm eq "NULL" ? "port" : [clock_leaf [$start_iterm getInst]]}]
    set capture [expr {$end_iterm eq "NULL" ? "port" : [clock_leaf [$end_iterm getInst]]}]
    if {$launch eq "port" || $capture eq "port"} {
        set leaves port
        set skew ""
    } else {
        set leaves [expr {$launch eq $capture ? "same" : "different"}]
        set skew ""
        if {$slack < $near_hold} {
            lassign [clock_arrival $start_pin] launch_early launch_late
            lassign [clock_arrival $end_pin] capture_early capture_late
            set nominal [expr {($capture_early + $capture_late - $launch_early - $launch_late) / 2.0}]
            set required [sta::time_sta_ui [expr {[$path_end data_required_time] - [$path_end margin]}]]
            set skew [list $nominal [expr {$required - $launch_early}]]
        }
    }
    dict set endpoints [pin_key $end_pin] [list $class $slack $leaves $skew]
}
puts "hold paths at FF: [dict size $endpoints] endpoints"

# Walk a net's fanout through combinational cells to register, SRAM and port endpoints
proc net_endpoints {net} {
    global cone_memo
    set name [$net getName]
    if {[info exists cone_memo($name)]} {
        return $cone_memo($name)
    }
    if {[$net getSigType] eq "CLOCK"} {
        error "hold repair reaches the clock net $name"
    }
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
            lappend found [$inst getName]/[[$iterm getMTerm] getName]
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[net_endpoints [$output getNet]]
            }
        }
    }
    set cone_memo($name) [lsort -unique $found]
    return $cone_memo($name)
}

# Note the hold buffers of an earlier stage's database, when EARLIER names one
set earlier {}
set with_earlier [expr {[info exists ::env(EARLIER)] && $::env(EARLIER) ne ""}]
if {$with_earlier} {
    set earlier_db [odb::dbDatabase_create]
    odb::read_db $earlier_db $::env(EARLIER)
    foreach inst [[[$earlier_db getChip] getBlock] getInsts] {
        if {[regexp {^hold\d+$} [$inst getName]]} {
            dict set earlier [$inst getName] 1
        }
    }
    odb::dbDatabase_destroy $earlier_db
    puts "hold buffers in $::env(EARLIER): [dict size $earlier]"
}

# Find the hold buffers by the resizer's name, and give each the class of the worst endpoint that it feeds
# A buffer that feeds endpoints of more than one class is also counted as shared.
set buffers 0
set added 0
set shared 0
array set buffer_count {}
array set buffer_leaves {}
array set buffer_added {}
foreach inst [$block getInsts] {
    if {![regexp {^hold\d+$} [$inst getName]]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
        error "hold repair cell [$inst getName] is a $master"
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
        error "hold buffer [$inst getName] drives no net"
    }
    set worst ""
    set classes {}
    foreach key [net_endpoints $output] {
        if {![dict exists $endpoints $key]} {
            # An APB scan enable pin shares its net with core ones, and only shift times its hold
            if {[string match */SE $key]} {
                continue
            }
            error "hold buffer [$inst getName] feeds $key, which has no hold path at FF"
        }
        lassign [dict get $endpoints $key] class slack leaves
        lappend classes $class
        if {$worst eq "" || $slack < [lindex $worst 1]} {
            set worst [list $class $slack $leaves]
        }
    }
    if {$worst eq ""} {
        error "hold buffer [$inst getName] reaches no endpoint"
    }
    if {[llength [lsort -unique $classes]] > 1} {
        incr shared
    }
    lassign $worst class slack leaves
    incr buffer_count($class)
    incr buffer_leaves($class,$leaves)
    incr buffers
    if {![dict exists $earlier [$inst getName]]} {
        incr buffer_added($class)
        incr added
    }
}
if {$with_earlier} {
    foreach name [dict keys $earlier] {
        if {[$block findInst $name] eq "NULL"} {
            puts "hold buffer $name of $::env(EARLIER) is gone"
        }
    }
}
puts "hold buffers: $buffers, of which $shared feed endpoints of more than one class"

# Tabulate the buffers and the endpoints by class and by leaf
proc count {name index} {
    upvar $name table
    return [expr {[info exists table($index)] ? $table($index) : 0}]
}
proc add_sample {name key value} {
    upvar $name table
    if {![info exists table($key)]} {
        set table($key) [list 0 0.0 $value]
    }
    lassign $table($key) number sum largest
    set table($key) [list [incr number] [expr {$sum + $value}] [expr {max($largest, $value)}]]
}
proc mean_largest {name key} {
    upvar $name table
    if {![info exists table($key)]} {
        return "-"
    }
    lassign $table($key) number sum largest
    return [format "%.1f / %.1f" [expr {$sum / $number}] $largest]
}
set classes {scan enable sram input output register gate}
set near 0
array set all_leaves {}
array set near_count {}
array set near_leaves {}
array set near_worst {}
array set nominal_skew {}
array set check_skew {}
array set sram_pins {}
dict for {key record} $endpoints {
    lassign $record class slack leaves skew
    incr all_leaves($class,$leaves)
    if {$slack >= $near_hold} {
        continue
    }
    incr near
    incr near_count($class)
    incr near_leaves($class,$leaves)
    if {![info exists near_worst($class)] || $slack < $near_worst($class)} {
        set near_worst($class) $slack
    }
    if {$skew ne ""} {
        add_sample nominal_skew $class,$leaves [lindex $skew 0]
        add_sample check_skew $class,$leaves [lindex $skew 1]
    }
    if {$class eq "sram"} {
        regexp {/([a-z_]+)} $key -> pin
        incr sram_pins($pin)
    }
}

puts ""
puts "hold buffers by the class of the worst endpoint that they feed, and by the leaf clock cells of that endpoint"
puts [format "%-10s %8s %7s %8s %8s %10s %6s" class buffers share added same different port]
foreach class $classes {
    set number [count buffer_count $class]
    puts [format "%-10s %8d %6.1f%% %8s %8d %10d %6d" $class $number [expr {$buffers ? 100.0 * $number / $buffers : 0}] \
        [expr {$with_earlier ? [count buffer_added $class] : "-"}] \
        [count buffer_leaves $class,same] [count buffer_leaves $class,different] [count buffer_leaves $class,port]]
}
puts [format "%-10s %8d %7s %8s" total $buffers "" [expr {$with_earlier ? $added : "-"}]]

puts ""
puts "timed hold endpoints at FF by class and by the leaf clock cells of launch and capture"
puts [format "%-10s %9s %8s %10s %6s" class endpoints same different port]
foreach class $classes {
    puts [format "%-10s %9d %8d %10d %6d" $class \
        [expr {[count all_leaves $class,same] + [count all_leaves $class,different] + [count all_leaves $class,port]}] \
        [count all_leaves $class,same] [count all_leaves $class,different] [count all_leaves $class,port]]
}
puts [format "%-10s %9d" total [dict size $endpoints]]

puts ""
puts "endpoints within $near_hold ps of hold at FF"
puts [format "%-10s %9s %8s %8s %10s %6s" class endpoints worst same different port]
foreach class $classes {
    set worst [expr {[info exists near_worst($class)] ? [format %.1f $near_worst($class)] : "-"}]
    puts [format "%-10s %9d %8s %8d %10d %6d" $class [count near_count $class] $worst \
        [count near_leaves $class,same] [count near_leaves $class,different] [count near_leaves $class,port]]
}
puts [format "%-10s %9d" total $near]
puts "SRAM pins among them: [lmap pin [lsort [array names sram_pins]] {list $pin $sram_pins($pin)}]"

# The nominal difference is the midpoint of early and late arrival, without derate. The check's difference is the
# required time less the library hold time, less the early launch arrival, so it holds the late derate of the capture
# branch after reconvergence credit, and the hold uncertainty.
puts ""
puts "clock arrival difference of those register pairs, capture minus launch in ps (mean / largest)"
puts [format "%-10s %-10s %6s %16s %16s" class leaves pairs nominal "hold check"]
foreach class $classes {
    foreach leaves {same different} {
        if {![count near_leaves $class,$leaves]} {
            continue
        }
        puts [format "%-10s %-10s %6d %16s %16s" $class $leaves [count near_leaves $class,$leaves] \
            [mean_largest nominal_skew $class,$leaves] [mean_largest check_skew $class,$leaves]]
    }
}

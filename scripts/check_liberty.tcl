# Feijoa-CLE timing model check

source flow/settings.tcl
set_thread_count 4
source $platform_dir/liberty_suppressions.tcl
set corner $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set liberty $::env(LIBERTY)
set input_port {rx_req_key[0]}
set output_port rx_res_hit
set output_load_ff 10.0

# Allow the model and the flat timing to differ by 2 ps
# Input constraints and clock insertion are single values in the model, so they should agree to rounding.
# An output delay is read from a load table between its points, and the model folds the port's own wire into
# one pin capacitance, which drops that wire's resistance. Both cost about a picosecond at 10 fF.
# 2 ps is well under the 8 ps hold uncertainty.
set tolerance_ps 2.0

# Read the arcs of the model
set handle [open $liberty]
set model [read $handle]
close $handle
puts "check-liberty: model $liberty"

proc pin_group {model pin} {
    set start [string first "pin(\"$pin\")" $model]
    if {$start < 0} {
        error "no pin $pin in the model"
    }
    set end [string first "pin(\"" $model [expr {$start + 5}]]
    return [string range $model $start [expr {$end < 0 ? "end" : $end - 1}]]
}

proc timing_group {pin_text timing_type} {
    foreach group [lrange [split [string map [list "timing()" \x01] $pin_text] \x01] 1 end] {
        if {[regexp "timing_type : $timing_type;" $group]} {
            return $group
        }
    }
    error "no $timing_type arc in the model"
}

proc scalar {group table} {
    if {![regexp "$table\\(scalar\\) \{\\s*values\\(\"(\[-0-9.eE\]+)\"\\)" $group -> value]} {
        error "no scalar $table in the arc"
    }
    return $value
}

# Interpolate a load table linearly at the given load
proc at_load {group table load} {
    if {![regexp "$table\\(\\w+\\) \{\\s*index_1\\(\"(\[^\"\]+)\"\\);\\s*values\\(\"(\[^\"\]+)\"\\)" $group -> index values]} {
        error "no $table table in the arc"
    }
    set index [split [string map {" " ""} $index] ,]
    set values [split [string map {" " ""} $values] ,]
    for {set i 0} {$i < [llength $index] - 1} {incr i} {
        set low [lindex $index $i]
        set high [lindex $index [expr {$i + 1}]]
        if {$load >= $low && $load <= $high} {
            set fraction [expr {($load - $low) / ($high - $low)}]
            return [expr {[lindex $values $i] + $fraction * ([lindex $values [expr {$i + 1}]] - [lindex $values $i])}]
        }
    }
    error "load $load outside the table $index"
}

set input_text [pin_group $model $input_port]
set setup_group [timing_group $input_text setup_rising]
set hold_group [timing_group $input_text hold_rising]
set clock_text [pin_group $model clk]

# Load the output with the SDC's 10 fF plus the pin capacitance that the model gives the port
set output_text [pin_group $model $output_port]
if {![regexp {capacitance : ([0-9.]+);} $output_text -> output_pin_ff]} {
    error "no capacitance on $output_port in the model"
}
set output_net_ff [expr {$output_load_ff + $output_pin_ff}]
set output_group [timing_group $output_text rising_edge]
set model_figures [dict create \
    "setup $input_port rise" [scalar $setup_group rise_constraint] \
    "setup $input_port fall" [scalar $setup_group fall_constraint] \
    "hold $input_port rise" [scalar $hold_group rise_constraint] \
    "hold $input_port fall" [scalar $hold_group fall_constraint] \
    "clock to $output_port rise" [at_load $output_group cell_rise $output_net_ff] \
    "clock to $output_port fall" [at_load $output_group cell_fall $output_net_ff] \
    "clk insertion min rise" [scalar [timing_group $clock_text min_clock_tree_path] cell_rise] \
    "clk insertion max rise" [scalar [timing_group $clock_text max_clock_tree_path] cell_rise]]

# Technology, cells and SRAM of this corner
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
set process [string toupper $corner]
foreach vt $place_vts {
    foreach lib [vt_libs $vt] {
        read_liberty [string map [list _SS_ _${process}_] $lib]
    }
}
read_liberty $macro_lib

# Time the hand-off netlist with the SPEF and the SDC that the model was written from
read_verilog $handoff_dir/$design_top.v
link_design $design_top
read_spef $handoff_dir/${design_top}_$process.spef
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)

# Drop the derates and uncertainty, and time the two ports against the clock pin edge
# The model generator leaves on-chip variation and uncertainty to the integrator, so the model holds neither.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_timing_derate -cell_delay -early 1.0 [get_lib_cells */*]
set_timing_derate -cell_delay -late 1.0 [get_lib_cells */*]
set_timing_derate -cell_check -early 1.0 [get_lib_cells */*]
set_timing_derate -cell_check -late 1.0 [get_lib_cells */*]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_input_delay 0 -clock clk [get_ports $input_port]
set_output_delay 0 -clock clk [get_ports $output_port]
set period [sta::time_sta_ui [[sta::find_clock clk] period]]

proc worst_slack {side args} {
    set ends [sta::find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
    if {[llength $ends] == 0} {
        error "no $side path for $args"
    }
    return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

proc worst_arrival {args} {
    set ends [sta::find_timing_paths -path_delay max -group_path_count 1 {*}$args]
    if {[llength $ends] == 0} {
        error "no path for $args"
    }
    return [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
}

set flat_figures [dict create]
foreach edge {rise fall} {
    dict set flat_figures "setup $input_port $edge" \
        [expr {$period - [worst_slack max -${edge}_from [get_ports $input_port]]}]
    dict set flat_figures "hold $input_port $edge" [expr {-[worst_slack min -${edge}_from [get_ports $input_port]]}]
    dict set flat_figures "clock to $output_port $edge" [worst_arrival -${edge}_to [get_ports $output_port]]
}

# Read the insertion of the rising clock edge from the latency report
sta::with_output_to_variable latency_report {
    report_clock_latency -clocks clk -digits 4
}
if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $latency_report -> minimum maximum]} {
    error "unparsed clock latency report:\n$latency_report"
}
dict set flat_figures "clk insertion min rise" $minimum
dict set flat_figures "clk insertion max rise" $maximum

# Compare the two
set misses 0
dict for {arc expected} $model_figures {
    set flat [dict get $flat_figures $arc]
    set difference [expr {$flat - $expected}]
    set verdict [expr {abs($difference) <= $tolerance_ps ? "ok" : "MISS"}]
    if {$verdict eq "MISS"} {
        incr misses
    }
    puts [format "check-liberty: %s %-28s model %9.3f ps, flat %9.3f ps, difference %7.3f ps, %s" \
        $process $arc $expected $flat $difference $verdict]
}
if {$misses} {
    puts "check-liberty: FAILED, $misses arcs of the $process model differ by more than $tolerance_ps ps"
    exit 1
}
puts "check-liberty: $process model passed within $tolerance_ps ps"

# Feijoa-CLE setup and hold checks at the SRAM inputs
#
# Times the routed block in one mode at one corner and gives the worst setup and hold slack over the input pins
# of the sixteen SRAMs, with the library check value of each worst path twice: under the mode's constraints,
# which raise the SRAM's setup and hold times by 10%, and with that check derate set back to 1.0.

source flow/settings.tcl
set_thread_count 4
source $platform_dir/liberty_suppressions.tcl

foreach name {MODE CORNER} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set mode $::env(MODE)
set corner $::env(CORNER)
if {$mode ni {func shift} || $corner ni {ss tt ff}} {
    error "unknown mode $mode or corner $corner"
}

# Technology, cells and SRAM of the one corner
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

# Read the routed block, its parasitics and the mode's constraints
set checkpoint [expr {[info exists ::env(CHECKPOINT)] ? $::env(CHECKPOINT) : "$build_dir/final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build_dir/final.spef"}]
foreach input [concat $checkpoint [lsearch -all -inline -not [list $spef] placement]] {
    if {![file exists $input]} {
        error "no file at $input"
    }
}
read_db $checkpoint
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
if {$spef eq "placement"} {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
} else {
    read_spef $spef
}

# Every input pin of every SRAM except its clock
set macros [get_cells -filter "ref_name == $macro_master" *]
set pins {}
foreach pin [get_pins -of_objects $macros] {
    if {[get_property $pin direction] eq "input" && ![string match */clk [get_full_name $pin]]} {
        lappend pins $pin
    }
}
set macros [llength $macros]
if {$macros != 16 || [llength $pins] == 0} {
    error "found $macros SRAMs and [llength $pins] input pins"
}

# Worst path into the SRAM pins: slack, end pin (the last pin of the data path) and library check value
proc worst_path {delay pins} {
    tee -variable report -quiet [list report_checks -path_delay $delay -to $pins -format full -digits 2]
    set label [dict get {max setup min hold} $delay]
    if {![regexp -line {^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $report -> slack]
        || ![regexp {(\S+) \(\S+\)\n\s+-?[\d.]+\s+data arrival time} $report -> endpoint]
        || ![regexp -line "^\\s*-?(\[\\d.\]+)\\s+-?\[\\d.\]+\\s+library $label time" $report -> check]} {
        error "unparsed $label path:\n$report"
    }
    return [list $slack $endpoint $check]
}

set results {}
foreach delay {max min} {
    lappend results $delay [worst_path $delay $pins]
}

# The same endpoints with the check derate set back to 1.0, as in the constraints of release 1.1
set_timing_derate -cell_check -early 1.0 [get_lib_cells */$macro_master]
set_timing_derate -cell_check -late 1.0 [get_lib_cells */$macro_master]
file mkdir $report_dir
set result [open $report_dir/sram_checks_${mode}_$corner.txt w]
puts $result "SRAM input checks, $mode mode at [string toupper $corner], [llength $pins] pins of $macros SRAMs, $checkpoint with $spef"
foreach {delay worst} $results {
    lassign $worst slack endpoint check
    lassign [worst_path $delay [sta::find_pin $endpoint]] old_slack old_endpoint old_check
    set line [format "%s %s %s: worst slack %.2f ps at %s, library check %.2f ps (%.2f ps, slack %.2f ps, without the check derate)" \
        $mode [string toupper $corner] [dict get {max setup min hold} $delay] $slack $endpoint $check $old_check $old_slack]
    puts $line
    puts $result $line
}
close $result

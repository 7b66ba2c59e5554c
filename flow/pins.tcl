# Feijoa-CLE pin placement

source flow/load.tcl
read_db $build_dir/2_2_macros.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# Read the pin file of release 1.0
set pin_file flow/pins.csv
set handle [open $pin_file]
set rows {}
foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#" || [string match name,* $line]} {
        continue
    }
    lappend rows [split $line ,]
}
close $handle
puts "[llength $rows] pins in $pin_file"

# Place each listed pin on its rectangle
# The shapes are made with odb rather than place_pin, because place_pin rounds a pin size up to an even number
# of database units and would make the 0.069 um deep M6 and M7 pins 0.070 um deep.
set listed {}
set misses {}
foreach row $rows {
    lassign $row name edge layer_name x_min y_min x_max y_max
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        lappend misses "$name is listed but is no port of $design_top"
        continue
    }
    if {[dict exists $listed $name]} {
        lappend misses "$name is listed twice"
        continue
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        lappend misses "$name is on $layer_name, which the technology lacks"
        continue
    }
    lassign [lmap value [list $x_min $y_min $x_max $y_max] {dbu $value}] x0 y0 x1 y1
    set touches {}
    foreach {side touching} [list west [expr {$x0 <= [$die xMin]}] east [expr {$x1 >= [$die xMax]}] \
            south [expr {$y0 <= [$die yMin]}] north [expr {$y1 >= [$die yMax]}]] {
        if {$touching} {
            lappend touches $side
        }
    }
    if {$touches ne [list $edge]} {
        lappend misses "$name is listed on the $edge edge but its rectangle touches {$touches}"
        continue
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1

    # Mark the pin fixed, so that a pin placer run later in the flow leaves it where it is
    $bpin setPlacementStatus FIRM
    dict set listed $name $edge
}

# Check that every signal port has a pin
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr ports
    if {![dict exists $listed [$bterm getName]]} {
        lappend misses "port [$bterm getName] is not in $pin_file"
    }
}
foreach miss [lrange $misses 0 19] {
    puts "pins: $miss"
}
if {[llength $misses]} {
    error "[llength $misses] mismatches between $pin_file and the ports of $design_top"
}

# Report the pins per edge
foreach side {west east south north} {
    set count [llength [dict keys [dict filter $listed value $side]]]
    puts "$count pins on the $side edge"
}
puts "[dict size $listed] of $ports signal ports placed from $pin_file"

write_db $build_dir/2_3_pins.odb

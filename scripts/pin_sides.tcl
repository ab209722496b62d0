# Pin sides of a routed level

set odb $::env(ODB)
puts "pins: $odb"
read_db $odb
set block [ord::get_db_block]
set die [$block getDieArea]

proc um {dbu} {
    return [format %.2f [ord::dbu_to_microns $dbu]]
}

puts "pins: die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] um"

# Group signal pins by bus, edge and layer
# A bus is the port name without its index. The span is the range of pin
# centres along the edge.
set groups {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set bus [regsub {\[\d+\]$} [$bterm getName] {}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set distances [list \
                west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
            set edge west
            set nearest [dict get $distances west]
            foreach {side distance} $distances {
                if {$distance < $nearest} {
                    set edge $side
                    set nearest $distance
                }
            }
            set along [expr {$edge in {north south} ? $x : $y}]
            set key [list $bus $edge $layer]
            if {![dict exists $groups $key]} {
                dict set groups $key [list 0 $along $along]
            }
            lassign [dict get $groups $key] count low high
            dict set groups $key [list [incr count] [expr {min($low, $along)}] [expr {max($high, $along)}]]
        }
    }
}

# Print each group, by edge and then along it
set rows {}
dict for {key value} $groups {
    lassign $key bus edge layer
    lassign $value count low high
    lappend rows [list $edge $low $bus $layer $count $high]
}
foreach row [lsort -index 1 -integer [lsort -index 0 $rows]] {
    lassign $row edge low bus layer count high
    puts [format "pin %-6s %-16s %-10s %4d  %9s to %9s um" $edge $bus $layer $count [um $low] [um $high]]
}

# Supply pins by net and layer
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend shapes [[$box getTechLayer] getName] \
                [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
    dict for {layer boxes} $shapes {
        set boxes [lsort -index 0 -real $boxes]
        lassign [lindex $boxes 0] x0 y0 x1 y1
        lassign [lindex $boxes end] last_x0
        puts [format "supply %-4s %-10s %4d shapes, first %s to %s x %s to %s um, last from x %s um" \
            [$bterm getName] $layer [llength $boxes] $x0 $x1 $y0 $y1 $last_x0]
    }
}

# START CELLS HELD
# Repairs may add cells and route them, but never move or resize a cell of the 1.2 database, and
# they buffer only the nets that the edit touched or made. Held cells are locked in place, since
# legalization after a repair moves unlocked neighbours.

proc read_names {path} {
    set handle [open $path]
    set names [split [string trim [read $handle]] "\n"]
    close $handle
    return $names
}

proc hold_start_cells {held} {
    set block [ord::get_db_block]
    set cells 0
    foreach name [read_names $::env(ECO_START_CELLS)] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        $inst setDoNotTouch $held
        if {$held && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        } elseif {!$held && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
        incr cells
    }
    set touched [dict create]
    foreach name [read_names $::env(ECO_TOUCHED)] {
        dict set touched $name 1
    }
    set nets 0
    foreach name [read_names $::env(ECO_START_NETS)] {
        if {[dict exists $touched $name]} continue
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
            $net setDoNotTouch $held
            incr nets
        }
    }
    puts "ECO: $cells start cells and $nets untouched start nets [expr {$held ? {held} : {released}}]"
}

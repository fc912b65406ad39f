# Bumps at 50 um pitch, centred on the die with every 16 um pad inside it, VDD and VSS alternating in both
# directions. Returns {net x y} in um.
proc bump_sites {} {
    set die [[ord::get_db_block] getDieArea]
    set width [ord::dbu_to_microns [$die xMax]]
    set height [ord::dbu_to_microns [$die yMax]]
    set pitch 50.0
    set pad 16.0
    set columns [expr {int(floor(($width - $pad) / $pitch)) + 1}]
    set rows [expr {int(floor(($height - $pad) / $pitch)) + 1}]
    set left [expr {($width - ($columns - 1) * $pitch) / 2.0}]
    set bottom [expr {($height - ($rows - 1) * $pitch) / 2.0}]
    set sites {}
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
            lappend sites [list $net [expr {$left + $column * $pitch}] [expr {$bottom + $row * $pitch}]]
        }
    }
    return $sites
}

# The macros of a final database, one line each (instance x0 y0 x1 y1 in um),
# and its die (width height in um), for the IR maps of scripts/ir_map.py
# Settings: ODB (the database), MACROS (the macro list), DIE (the die file)
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set file [open $::env(MACROS) w]
set count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $file [format "%s %.3f %.3f %.3f %.3f" [$inst getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    incr count
}
close $file
if {$count == 0} {
    error "$::env(ODB) holds no macro"
}
set die [$block getDieArea]
set file [open $::env(DIE) w]
puts $file [format "%.3f %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
close $file
puts "macros: $count"

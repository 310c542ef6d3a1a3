# The router's own wiring check on a level's database: opens, dead ends, rings and overlaps by metal alone
read_db $::env(WIRING_DB)
set faults [check_wiring -verbose]
puts "eco: wiring check, $faults faults"
if {$faults > 0} {
    exit 1
}

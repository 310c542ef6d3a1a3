# Pins at the places of a pin plan, when the build names one (PIN_PLAN)
# Each pin is fixed, so that the IO placer, which follows the placement of the logic behind each pin, leaves it
# where the plan has it. The 1.0 GHz grade takes the 900 MHz grade's pins this way.
if {[info exists ::env(PIN_PLAN)] && $::env(PIN_PLAN) ne ""} {
    set plan_file [open $::env(PIN_PLAN)]
    set planned 0
    foreach line [split [read $plan_file] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lassign $line name layer x y width height
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
        incr planned
    }
    close $plan_file
    puts "pin plan: $planned pins placed from $::env(PIN_PLAN)"
}

# Spare flops under dont_touch once the tree is built
# The tree builder stops on a dont_touch sink, so the flops stay free until here. Every other spare has been
# dont_touch since it was made.
set protected 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        incr protected
    }
}
puts "spares: $protected spare flops under dont_touch"

# Rows on the cross alone, then taps and end caps

source $::env(TOP_FLOW_DIR)/outline.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trim the rows
# A row that lies wholly in the horizontal arm keeps its full width. Every other row keeps only the part
# in the vertical arm, so no top cell can land beside a slice in an edge channel.
set band_bottom [expr {round($arm_bottom * $dbu)}]
set band_top [expr {round($arm_top * $dbu)}]
set spine_low [expr {round($spine_left * $dbu)}]
set spine_high [expr {round($spine_right * $dbu)}]

foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $band_bottom && [$box yMax] <= $band_top} {
        continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    lassign [$row getOrigin] row_x row_y
    set first [expr {$row_x + int(ceil(double($spine_low - $row_x) / $site_width)) * $site_width}]
    set count [expr {($spine_high - $first) / $site_width}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $first $row_y $orient HORIZONTAL $count $site_width
}

# Taps
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)

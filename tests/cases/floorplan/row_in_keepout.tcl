# Row across the bottom of the keep-out

read_db $::env(SCD_PLACED_IN)
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { set keepout [$blockage getBBox] }
}

# Copy the orientation of the row that ends at the keep-out's west edge
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == [$keepout yMin]} { set west_row $row }
}
set site [$west_row getSite]
set sites [expr {[$keepout getDX] / [$site getWidth]}]
odb::dbRow_create $block keepout_row $site [$keepout xMin] [$keepout yMin] \
    [$west_row getOrient] HORIZONTAL $sites [$site getWidth]
puts "row_in_keepout: added $sites sites at y [$keepout yMin]"
write_db $::env(SCD_PLACED_OUT)

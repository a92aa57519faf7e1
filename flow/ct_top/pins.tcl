source $::env(FLOW_DIR)/scripts/pins.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set centre [expr {$width / 2}]

# SOUTH: LINKS FROM THE PIN-ORDER FILE, CLOCK AND RESET AT THE CENTRE
set order [read_pin_order $::env(PIN_ORDER_FILE)]
set split [lsearch -exact $order clk]
if {$split < 0 || [lindex $order [expr {$split + 1}]] ne "rst_n"} {
  utl::error FLW 831 "$::env(PIN_ORDER_FILE) must hold clk followed by rst_n"
}
set west_names [lrange $order 0 [expr {$split - 1}]]
set east_names [lrange $order [expr {$split + 2}] end]
set west_count [llength [concat {*}[lmap name $west_names {pin_bits $name}]]]
set east_count [llength [concat {*}[lmap name $east_names {pin_bits $name}]]]

# One pitch for both halves, on the M5 track grid.
set margin 6.0
set gap 1.0
set track [expr {[[[ord::get_db_tech] findLayer M5] getPitch] / double($dbu)}]
set room [expr {$centre - $gap - $margin}]
set pitch [expr {$track * floor($room / max($west_count, $east_count) / $track)}]
pin_row south M5 $west_names [expr {$centre - $gap - ($west_count - 1) * $pitch}] [expr {$centre - $gap}]
pin_at south M5 clk [expr {$centre - $gap / 2}]
pin_at south M5 rst_n [expr {$centre + $gap / 2}]
pin_row south M5 $east_names [expr {$centre + $gap}] [expr {$centre + $gap + ($east_count - 1) * $pitch}]

# EAST: RING, BESIDE THE RING NODE IN THE NORTH STRIP
pin_row east M4 {ring_in ring_clk ring_rst_n ring_out} [expr {$height - 80.0}] [expr {$height - 6.0}]

# WEST: SCAN, BESIDE THE SOUTH STRIP
pin_row west M4 {scan_en test_mode scan_in scan_out} 6.0 34.0

check_pins_placed

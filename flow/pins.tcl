set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_bottom [expr {double([$core yMin]) / $dbu + 42.0 + $halo}]
set band_top [expr {double([$core yMax]) / $dbu - 42.0 - $halo}]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]

proc port_names {patterns} {
  return [lmap port [get_ports $patterns] {get_full_name $port}]
}

# WEST
# The clock spine arrives at the southwest corner, so clk and rst_n sit at the south end of the west edge.
set_io_pin_constraint -pin_names [port_names {clk rst_n}] \
  -region left:[format %.2f-%.2f $band_bottom [expr {$band_bottom + 4.0}]]
set_io_pin_constraint -pin_names [port_names {prs0_* prs1_*}] \
  -region left:[format %.2f-%.2f [expr {$band_bottom + 4.0}] $band_top]

# EAST
set_io_pin_constraint -pin_names [port_names {me_* exp_*}] \
  -region right:[format %.2f-%.2f $band_bottom $band_top]

# SOUTH
set west_part [expr {0.45 * $die_width}]
set_io_pin_constraint -pin_names [port_names {tc_time* scan_en test_mode scan_in* scan_out*}] \
  -region bottom:[format %.2f-%.2f 2.0 $west_part]

# NORTH
set_io_pin_constraint -pin_names [port_names {apb_* pclk presetn}] \
  -region top:[format %.2f-%.2f 2.0 $west_part]

place_pins -hor_layers M4 -ver_layers M5

# ENGINE GRID
# Sizes and positions in microns. Column pitch stays on the engine pin grid so that every copy's pins
# land on tracks, and the strips and channels are whole rows. The notch ends at the left column's
# east edge, so the left channel runs on past it to the north strip.
proc engine_grid {} {
  global engine_master site_name engine_pin_grid vertical_channel spine_channel upper_row_gap top_strip bottom_strip
  set row_height [microns [[find_site $site_name] getHeight]]
  set engine [[ord::get_db] findMaster $engine_master]
  set width [microns [$engine getWidth]]
  set height [microns [$engine getHeight]]

  set column_pitch [snap [expr {$width + $vertical_channel}] $engine_pin_grid]
  set lower_y [expr {round($bottom_strip / $row_height) * $row_height}]
  set middle_y [expr {$lower_y + $height + [snap $spine_channel $row_height]}]
  set upper_y [expr {$middle_y + $height + round($upper_row_gap / $row_height) * $row_height}]
  set die_height [expr {$upper_y + $height + round($top_strip / $row_height) * $row_height}]

  return [dict create row_height $row_height engine_width $width engine_height $height \
    column_pitch $column_pitch lower_y $lower_y middle_y $middle_y upper_y $upper_y \
    die_width [expr {2 * $column_pitch + $width}] die_height $die_height \
    notch_x $width notch_y [expr {$middle_y + $height}]]
}

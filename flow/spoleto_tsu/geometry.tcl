# ENGINE GRID
# Sizes and positions in microns. Column pitch stays on the engine pin grid so that every copy's pins
# land on tracks, and the strips and channels are whole rows. The notch ends at the left column's
# east edge, so the left channel runs on past it to the north strip.
#
# The link receiver's corner is larger than one engine slot. A west strip under the notch and a
# north margin above the top strip make up the difference. Both hold no rows, so they carry wires
# alone and keep the distributor where it was placed without them.
proc engine_grid {} {
  global engine_master site_name engine_pin_grid vertical_channel spine_channel upper_row_gap top_strip bottom_strip
  global notch_width_share notch_height_share
  set row_height [microns [[find_site $site_name] getHeight]]
  set engine [[ord::get_db] findMaster $engine_master]
  set width [microns [$engine getWidth]]
  set height [microns [$engine getHeight]]

  set column_pitch [snap [expr {$width + $vertical_channel}] $engine_pin_grid]
  set lower_y [expr {round($bottom_strip / $row_height) * $row_height}]
  set middle_y [expr {$lower_y + $height + [snap $spine_channel $row_height]}]
  set upper_y [expr {$middle_y + $height + round($upper_row_gap / $row_height) * $row_height}]
  set cell_top [expr {$upper_y + $height + round($top_strip / $row_height) * $row_height}]
  set notch_y [expr {$middle_y + $height}]

  # West strip for the notch's share of the width
  set west [expr {($notch_width_share * (2 * $column_pitch + $width) - $width) / (1 - $notch_width_share)}]
  set column_x [expr {max(0.0, ceil($west / $engine_pin_grid - 1e-6) * $engine_pin_grid)}]

  # North margin for its share of the height
  set north [expr {($notch_height_share * $cell_top - ($cell_top - $notch_y)) / (1 - $notch_height_share)}]
  set north_margin [expr {max(0.0, ceil($north / $row_height - 1e-6) * $row_height)}]

  return [dict create row_height $row_height engine_width $width engine_height $height \
    column_x $column_x column_pitch $column_pitch lower_y $lower_y middle_y $middle_y upper_y $upper_y \
    cell_top $cell_top die_width [expr {$column_x + 2 * $column_pitch + $width}] \
    die_height [expr {$cell_top + $north_margin}] notch_x [expr {$column_x + $width}] notch_y $notch_y]
}

source flow/common.tcl
source flow/spoleto_tsu/settings.tcl
source flow/spoleto_tsu/geometry.tcl

set view_dir $build_dir/tsu_engine/views
read_libraries $corner [list $view_dir/tsu_engine.lef] [list $view_dir/tsu_engine_SS.lib]
load_stage spoleto_tsu pins

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

set grid [engine_grid]
set column_x [dict get $grid column_x]
set column_pitch [dict get $grid column_pitch]
set engine_width [dict get $grid engine_width]
set block [ord::get_db_block]

# RAIL STRAPS
# The M1 rails of a vertical channel end at the engines on both sides, so a rail fed from one strap
# near one edge carried the whole row to the far edge (11.6 mV over 8 um in run r06). Each 10.8 um
# period holds two narrow M7 pairs, one just inside the left edge of both channels and one just
# inside their right edge, so that every channel row is fed from both ends. pdngen measures each
# offset to the centre of the first strap of a pair, which is VSS.
set left_edges {}
set right_edges {}
foreach column {1 2} {
  set left [expr {($column - 1) * $column_pitch + $engine_width + $engine_halo}]
  set right [expr {$column * $column_pitch - $engine_halo}]
  lappend left_edges [expr {fmod($left, $m7_strap_pitch)}]
  lappend right_edges [expr {fmod($right, $m7_strap_pitch)}]
}
set half_strap [expr {$m7_rail_strap_width / 2}]
# An offset beyond the pitch would drop the pair beside the west edge, so both are taken modulo it.
set rail_offsets [list \
  [expr {fmod([tcl::mathfunc::max {*}$left_edges] + $m7_rail_strap_inset + $half_strap, $m7_strap_pitch)}] \
  [expr {fmod([tcl::mathfunc::min {*}$right_edges] + $m7_strap_pitch - $m7_rail_strap_inset - $half_strap \
    - $m7_rail_strap_width - $m7_rail_strap_spacing, $m7_strap_pitch)}]]
# The edges above are taken from the left column's west edge, so the pairs keep their place in the
# channels whatever the west strip's width.
set rail_offsets [lmap offset $rail_offsets {expr {fmod($offset + $column_x, $m7_strap_pitch)}}]
puts "rail pair offsets: [join [lmap offset $rail_offsets {format %.3f $offset}] { }] um"

# CORE GRID
# M8 and M9 carry power alone and form the mesh that the bumps feed; M9 straps are the supply pins.
define_pdn_grid -name core -pins M9
# Rows between M7 straps up to 8.3 um apart are fed along their rails, and one M1 rail under two
# clock-tree buffers dropped 6.6 mV more than its neighbours (run r12). An M2 rail on every M1 rail,
# joined along its length, halves that resistance.
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach offset $rail_offsets {
  add_pdn_stripe -grid core -layer M7 -width $m7_rail_strap_width -spacing $m7_rail_strap_spacing \
    -pitch $m7_strap_pitch -offset $offset
}
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing -pitch $m8_strap_pitch -offset 5.4
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing $m9_strap_spacing -pitch $m9_strap_pitch -offset 5.4
# Default V6 arrays at the top of the rail stacks stand closer than the spacing rule allows. Under a
# 0.288 um strap pdngen would also pick a single bar cut, so only square cuts are allowed.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078 -dont_use_vias {M7_M6widePWR.*}
add_pdn_connect -grid core -layers {M7 M8}
# Default via arrays here break the cut spacing rules of V8.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ENGINES
# The drop analysis takes an engine's current at the middle of each of its M6 pin straps, and a
# 0.288 um strap drops 1.3 ohm per um. With M7 pairs 10.8 um apart that current ran up to 7.3 um
# along the strap (12.3 mV on VDD in run r06). M7 over an engine carries no top signal but the
# vertical crossings, so it holds a pair every 5.4 um, on the engine's own strap pitch, with one pair
# straddling the centre line. In a macro grid pdngen measures the offset from the instance origin
# to the centre of the first strap, which is VSS.
set centre [expr {$engine_width / 2}]
set engine_offset [expr {fmod($centre - ($m7_strap_width + $m7_strap_spacing) / 2, $engine_m7_pitch)}]
foreach column {0 1 2} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $engine_master && [lindex [$inst getOrigin] 0] == [dbu [expr {$column_x + $column * $column_pitch}]]} {
      lappend names [$inst getName]
    }
  }
  # Core straps that ran up to an engine's north or south edge left the top's M7 crossings no room to
  # land beside it, and the route ended with 377 markers there, so the straps stop short.
  define_pdn_grid -name engine_$column -macro -instances $names -halo [list 0 $rail_strap_landing 0 $rail_strap_landing]
  add_pdn_stripe -grid engine_$column -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
    -pitch $engine_m7_pitch -offset $engine_offset
  add_pdn_connect -grid engine_$column -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid engine_$column -layers {M7 M8}
}

pdngen

# CENTRE PAIRS
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $engine_master} {
    continue
  }
  set middle [expr {[lindex [$inst getOrigin] 0] + [dbu $centre]}]
  set height [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
  foreach net_name {VDD VSS} {
    set nearest ""
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
          continue
        }
        if {[$box yMin] > $height || [$box yMax] < $height} {
          continue
        }
        set distance [expr {abs([$box xCenter] - $middle)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
    }
    set limit [dbu [expr {$m7_strap_width + $m7_strap_spacing / 2 + 0.05}]]
    if {$nearest eq "" || $nearest > $limit} {
      error "[$inst getName]: nearest $net_name M7 strap [microns $nearest] um from the centre line"
    }
    puts "[$inst getName] $net_name: M7 strap [microns $nearest] um from the centre line"
  }
}

# RAIL STACKS AT THE PINS
# Stacks from the M2 rails to M7 are removed within a margin of a block pin. The second rail pair
# of the trunk crosses the seed pins at the bottom edge, and its M5 landing shorted them. The lane 2
# and 3 pins on the notch's inner edge face the channel's first rail pair 0.6 um away, and its stacks
# walled them in, so there the margin reaches past that pair.
set notch_x [dict get $grid notch_x]
set notch_y [dict get $grid notch_y]
set keepouts {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set east $pin_stack_margin
      if {[$box xMin] < [dbu [expr {$notch_x + 1.0}]] && [$box yMin] >= [dbu $notch_y]} {
        set east $notch_stack_clearance
      }
      lappend keepouts [list [expr {[$box xMin] - [dbu $pin_stack_margin]}] [expr {[$box yMin] - [dbu $pin_stack_margin]}] \
        [expr {[$box xMax] + [dbu $east]}] [expr {[$box yMax] + [dbu $pin_stack_margin]}]]
    }
  }
}
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set sites {}
    set stack {}
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
      # The M1 to M2 arrays run the length of a row and carry no stack.
      if {[[$via getTopLayer] getRoutingLevel] > 7 || [[$via getBottomLayer] getRoutingLevel] == 1} {
        continue
      }
      lappend stack $box
      foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
          dict set sites [$box getViaXY] 1
          break
        }
      }
    }
    foreach box $stack {
      if {[dict exists $sites [$box getViaXY]]} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
    # pdngen pads a stack with fill of minimum area, which would be left floating.
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "DRCFILL"} {
        continue
      }
      dict for {site unused} $sites {
        lassign $site x y
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          odb::dbSBox_destroy $box
          break
        }
      }
    }
  }
}
puts "$removed rail vias removed beside block pins"

save_stage spoleto_tsu power

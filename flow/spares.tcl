# Spare-cell fabric

set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]

# Cells of one group, by name and master
set spare_group_cells {
  inv_a sg13g2_inv_2
  inv_b sg13g2_inv_2
  buf_2 sg13g2_buf_2
  buf_4 sg13g2_buf_4
  delay sg13g2_dlygate4sd3_1
  nand2 sg13g2_nand2_1
  nor2 sg13g2_nor2_1
  nand3 sg13g2_nand3_1
  nor3 sg13g2_nor3_1
  nand4 sg13g2_nand4_1
  nor4 sg13g2_nor4_1
  and2 sg13g2_and2_1
  or2 sg13g2_or2_1
  ao21 sg13g2_a21o_1
  aoi21 sg13g2_a21oi_1
  oai21 sg13g2_o21ai_1
  xor2 sg13g2_xor2_1
  mux2 sg13g2_mux2_1
  scan_flop sg13g2_sdfrbpq_1
}

# Grid of group centres and the keep-out around macros
set spare_grid [expr {[info exists ::env(SPARE_GRID)] ? $::env(SPARE_GRID) : 8}]
set spare_halo [expr {30 * $spare_dbu}]
set spare_min_gap [expr {150 * $spare_dbu}]
set spare_tie_fanout 8

set core [$spare_block getCoreArea]
set macro_boxes {}
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $spare_halo}] [expr {[$box yMin] - $spare_halo}] \
        [expr {[$box xMax] + $spare_halo}] [expr {[$box yMax] + $spare_halo}]]
  }
}

proc spare_free {x y} {
  upvar #0 macro_boxes boxes core core spare_halo halo
  if {$x < [$core xMin] + $halo || $x > [$core xMax] - $halo || $y < [$core yMin] + $halo || $y > [$core yMax] - $halo} {
    return 0
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

# Find the nearest free point to each grid point, on a 10 um search raster
set width [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - [$core yMin]}]
set step [expr {10 * $spare_dbu}]
set centres {}
for {set row 0} {$row < $spare_grid} {incr row} {
  for {set column 0} {$column < $spare_grid} {incr column} {
    set x [expr {[$core xMin] + int(($column + 0.5) * $width / $spare_grid)}]
    set y [expr {[$core yMin] + int(($row + 0.5) * $height / $spare_grid)}]
    set best {}
    for {set radius 0} {$radius <= 20 && $best eq {}} {incr radius} {
      set best_distance {}
      for {set dx -$radius} {$dx <= $radius} {incr dx} {
        for {set dy -$radius} {$dy <= $radius} {incr dy} {
          if {max(abs($dx), abs($dy)) != $radius} {
            continue
          }
          set px [expr {$x + $dx * $step}]
          set py [expr {$y + $dy * $step}]
          if {[spare_free $px $py]} {
            set distance [expr {hypot($dx, $dy)}]
            if {$best_distance eq {} || $distance < $best_distance} {
              set best_distance $distance
              set best [list $px $py]
            }
          }
        }
      }
    }
    if {$best eq {}} {
      continue
    }
    set crowded 0
    foreach centre $centres {
      if {hypot([lindex $centre 0] - [lindex $best 0], [lindex $centre 1] - [lindex $best 1]) < $spare_min_gap} {
        set crowded 1
      }
    }
    if {!$crowded} {
      lappend centres $best
    }
  }
}

# Create the groups, tie every input and place the cells as a cluster
set db [ord::get_db]
set site_width [expr {int(0.48 * $spare_dbu)}]
set row_height [expr {int(3.78 * $spare_dbu)}]
set group 0
set spare_area 0.0
set spare_count 0
foreach centre $centres {
  incr group
  set prefix [format "spare_%02d" $group]
  lassign $centre x0 y0
  set low_pins {}
  set high_pins {}
  set cells {}
  foreach {function master_name} $spare_group_cells {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $spare_block $master ${prefix}_$function]
    lappend cells $inst
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "RESET_B"} {
        lappend high_pins $iterm
      } else {
        lappend low_pins $iterm
      }
    }
  }

  # Tie inputs low in batches of the fanout limit, and the reset high
  set tie 0
  for {set first 0} {$first < [llength $low_pins]} {incr first $spare_tie_fanout} {
    incr tie
    set inst [odb::dbInst_create $spare_block [$db findMaster sg13g2_tielo] ${prefix}_tie_low_$tie]
    set net [odb::dbNet_create $spare_block ${prefix}_low_$tie]
    [$inst findITerm L_LO] connect $net
    foreach iterm [lrange $low_pins $first [expr {$first + $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend cells $inst
  }
  set inst [odb::dbInst_create $spare_block [$db findMaster sg13g2_tiehi] ${prefix}_tie_high]
  set net [odb::dbNet_create $spare_block ${prefix}_high]
  [$inst findITerm L_HI] connect $net
  foreach iterm $high_pins {
    $iterm connect $net
  }
  $net setDoNotTouch 1
  lappend cells $inst

  # Pack the group into three rows about the centre
  set line_width [expr {30 * $spare_dbu}]
  set x $x0
  set y $y0
  foreach inst $cells {
    set cell_width [[$inst getMaster] getWidth]
    if {$x + $cell_width > $x0 + $line_width} {
      set x $x0
      set y [expr {$y + $row_height}]
    }
    $inst setLocation [expr {$x - $line_width / 2}] [expr {$y - $row_height}]
    $inst setPlacementStatus PLACED
    set x [expr {$x + $cell_width + $site_width}]
    set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($spare_dbu * $spare_dbu)}]
    incr spare_count
    if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
      $inst setDoNotTouch 1
    }
  }
  puts [format "spares: group %s at %.1f %.1f um" $prefix [expr {$x0 / double($spare_dbu)}] [expr {$y0 / double($spare_dbu)}]]
}
puts [format "spares: %d groups, %d cells, %.1f um2" $group $spare_count $spare_area]

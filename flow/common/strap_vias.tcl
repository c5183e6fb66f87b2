# Supply vias whose metal overhangs the strap they land on
#
# Where a window SRAM's M5 strap ends inside an M6 strap of the top's grid,
# pdngen lays a via array (VIA56_3_2_66_58, with parameters but no generate
# rule) on the part of the strap that the M5 strap covers, with its M6 box on
# the strap's edge. The GDS that the
# flow streams draws that via's M6 box 222 nm tall where the database has
# 220, so that it stands 1 nm out of the strap's edge: M6 bends there, which
# the kit's design rule manual forbids on M4 to M7 (M4.AUX.3 and M6.AUX.3).
# Such a via is removed; the strap keeps its other vias. A via that overhangs
# its strap in the database is removed too.
#
# remove_overhanging_vias: for each via of a supply net's special wiring,
# and each of its metal layers from M4 to M7, the via's box on that layer
# must lie inside one box of the same net's special wiring on that layer
# wherever it overlaps one; an array with parameters and no generate rule
# may touch that box's edge across the box's width only if it spans the
# whole width. A via whose box there overlaps such wiring but
# lies inside none of it is removed. A box that overlaps none (a via onto a
# partition's pin, or the middle of a via stack) is not judged here.

proc remove_overhanging_vias {} {
  set block [ord::get_db_block]
  set judged {M4 M5 M6 M7}
  set micron [$block getDbUnitsPerMicron]
  set removed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    # the net's own boxes on each judged layer
    set metal [dict create]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] in $judged} {
          dict lappend metal [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach swire [$net getSWires] {
      set overhanging {}
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] x y
        # an array with parameters and no generate rule of the technology,
        # which the GDS draws taller than the database
        set unruled [expr {[$box getTechVia] eq "NULL" && [$via hasParams] && [$via getViaGenerateRule] eq "NULL"}]
        foreach shape [$via getBoxes] {
          set layer [$shape getTechLayer]
          if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getName] ni $judged} {
            continue
          }
          set part [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
            [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
          lassign $part x0 y0 x1 y1
          set overlaps 0
          set inside 0
          foreach other [expr {[dict exists $metal [$layer getName]] ? [dict get $metal [$layer getName]] : {}}] {
            lassign $other a0 b0 a1 b1
            if {$a0 < $x1 && $x0 < $a1 && $b0 < $y1 && $y0 < $b1} {
              set overlaps 1
              # Inside, and not on the strap's edge across its width unless
              # it spans that width: the GDS draws such a generated via up to
              # 1 nm beyond the database's box, past the strap's edge.
              set across_x [expr {$a1 - $a0 < $b1 - $b0}]
              if {$across_x} {
                set edge [expr {($x0 == $a0 || $x1 == $a1) && !($x0 == $a0 && $x1 == $a1)}]
              } else {
                set edge [expr {($y0 == $b0 || $y1 == $b1) && !($y0 == $b0 && $y1 == $b1)}]
              }
              if {$a0 <= $x0 && $x1 <= $a1 && $b0 <= $y0 && $y1 <= $b1 && !($edge && $unruled)} {
                set inside 1
              }
            }
          }
          if {$overlaps && !$inside} {
            lappend overhanging $box
            puts [format "remove_overhanging_vias: %s via %s at (%.3f, %.3f) overhangs its %s strap" \
              [$net getName] [$via getName] [expr {double($x) / $micron}] [expr {double($y) / $micron}] [$layer getName]]
            break
          }
        }
      }
      foreach box $overhanging {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  puts "remove_overhanging_vias: removed $removed vias"
  return $removed
}

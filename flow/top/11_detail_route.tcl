source [file join [file dirname [info script]] settings.tcl]

read_corner_liberty
read_db $out_dir/10_global_route.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $rc_script
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# RAIL VIA KEEP-OUTS
# The rail vias to the M5 straps end their M2 pads 5 nm past their cuts, and
# the deck then wants 30 nm corner to corner from any routed V1 (V1.S.3),
# which the router does not know. V1 is blocked around each rail via.
set block [ord::get_db_block]
set v1_layer [[ord::get_db_tech] findLayer V1]
set keepout [expr {round($rail_via_keepout * [$block getDbUnitsPerMicron])}]
set keepouts 0
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1"} {
        continue
      }
      odb::dbObstruction_create $block $v1_layer \
        [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
        [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]
      incr keepouts
    }
  }
}
if {$keepouts == 0} {
  error "no rail via found for the V1 keep-outs"
}
puts "V1 keep-outs around $keepouts rail vias"

# BANK EDGE BANDS
# The bank's abstract obstructs its layers up to the outline, and the router
# keeps line and end spacing to it but not corner spacing, so a top wire
# could end 13 nm above a bank edge, diagonally from the bank's own M3
# (M3.S.6 asks 20 nm). Each layer the bank draws on is blocked in a band
# just outside every bank edge, with gaps where that layer has a bank pin.
proc band_intervals {lo hi gaps} {
  set pieces {}
  set start $lo
  foreach gap [lsort -integer -index 0 $gaps] {
    lassign $gap gap_lo gap_hi
    if {$gap_hi <= $start || $gap_lo >= $hi} {
      continue
    }
    if {$gap_lo > $start} {
      lappend pieces [list $start $gap_lo]
    }
    set start [expr {max($start, $gap_hi)}]
  }
  if {$start < $hi} {
    lappend pieces [list $start $hi]
  }
  return $pieces
}

set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($bank_edge_band * $dbu)}]
set gap_margin [expr {round($bank_edge_pin_margin * $dbu)}]
set band_count 0
set banks 0
foreach inst [$block getInsts] {
  if {![regexp $bank_pattern [$inst getName]]} {
    continue
  }
  incr banks
  set bbox [$inst getBBox]
  set x0 [$bbox xMin]; set y0 [$bbox yMin]; set x1 [$bbox xMax]; set y1 [$bbox yMax]
  # Pin extents by layer, widened by the margin on every side.
  set pins {}
  foreach iterm [$inst getITerms] {
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geom [$mpin getGeometry] {
        set layer_name [[$geom getTechLayer] getName]
        set pin_box [$iterm getBBox]
        dict lappend pins $layer_name [list           [expr {[$pin_box xMin] - $gap_margin}] [expr {[$pin_box yMin] - $gap_margin}]           [expr {[$pin_box xMax] + $gap_margin}] [expr {[$pin_box yMax] + $gap_margin}]]
      }
    }
  }
  foreach layer_name $bank_edge_band_layers {
    set layer [$tech findLayer $layer_name]
    set layer_pins [expr {[dict exists $pins $layer_name] ? [dict get $pins $layer_name] : {}}]
    # Each edge: its band, and whether it runs along x.
    foreach edge [list         [list [expr {$x0 - $band}] $y1 [expr {$x1 + $band}] [expr {$y1 + $band}] 1]         [list [expr {$x0 - $band}] [expr {$y0 - $band}] [expr {$x1 + $band}] $y0 1]         [list [expr {$x0 - $band}] $y0 $x0 $y1 0]         [list $x1 $y0 [expr {$x1 + $band}] $y1 0]] {
      lassign $edge bx0 by0 bx1 by1 along_x
      set gaps {}
      foreach pin $layer_pins {
        lassign $pin px0 py0 px1 py1
        if {$px1 <= $bx0 || $px0 >= $bx1 || $py1 <= $by0 || $py0 >= $by1} {
          continue
        }
        lappend gaps [expr {$along_x ? [list $px0 $px1] : [list $py0 $py1]}]
      }
      foreach piece [band_intervals [expr {$along_x ? $bx0 : $by0}] [expr {$along_x ? $bx1 : $by1}] $gaps] {
        lassign $piece lo hi
        if {$along_x} {
          odb::dbObstruction_create $block $layer $lo $by0 $hi $by1
        } else {
          odb::dbObstruction_create $block $layer $bx0 $lo $bx1 $hi
        }
        incr band_count
      }
    }
  }
}
if {$banks != 8 || $band_count == 0} {
  error "bank edge bands: $banks banks, $band_count bands"
}
puts "Bank edge bands: $band_count on [join $bank_edge_band_layers {, }] around $banks banks"

# ROUTE
lassign [split $routing_layers -] bottom_layer top_layer
file mkdir $out_dir/reports
detailed_route -output_drc $out_dir/reports/11_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# STAGE CHECKS
check_placement
require_supplies_connected

save_stage $out_dir 11_detail_route

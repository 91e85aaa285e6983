source [file join [file dirname [info script]] settings.tcl]

read_db $out_dir/2_tapcell.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRIP GRID
set dbu [dbu_per_micron]
set rail_pin [[[ord::get_db] findMaster $tap_master] findMTerm VDD]
set rail_width [expr {double([[$rail_pin getBBox] getDY]) / $dbu}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch -offset [expr {$m5_strap_pitch / 4.0}]
# The south strip is shorter than one M6 pitch, so the VDD and VSS pair is
# centred in it. Offsets count from the core's edge.
set core_bottom [[[ord::get_db_block] getCoreArea] yMin]
set south_height [expr {double([[[ord::get_db_block] getDieArea] yMax])}]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    set south_height [expr {min($south_height, double([[$inst getBBox] yMin]))}]
  }
}
set south_height [expr {($south_height - $core_bottom) / $dbu}]
set m6_offset [expr {$south_height / 2.0 - $m6_strap_pitch / 4.0}]
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -pitch $m6_strap_pitch -offset $m6_offset

# MESH
# The M7 straps lie under the M9 straps, and a bank's clock drop comes down
# on M7 to the pin at the bank's centre. A strap over that pin leaves the
# drop no M7 track in the pin's column, and nothing horizontal over the bank
# to reach it from the next column. So the mesh's offset is the one nearest
# a quarter pitch that keeps every strap of both nets clear of every bank
# clock pin.
set clock_pin_xs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    set box [[$inst findITerm $bank_clock_pin] getBBox]
    lappend clock_pin_xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
proc strap_clearance {offset pins} {
  set pitch $::m9_strap_pitch
  set width $::m7_strap_width
  set left [expr {$offset + ($::m9_strap_width - $width) / 2.0}]
  set clearance 1e9
  foreach x $pins {
    foreach start [list $left [expr {$left + $pitch / 2.0}]] {
      set phase [expr {fmod($x - $start, $pitch)}]
      if {$phase < 0} {
        set phase [expr {$phase + $pitch}]
      }
      set gap [expr {$phase <= $width ? 0.0 : min($phase - $width, $pitch - $phase)}]
      set clearance [expr {min($clearance, $gap)}]
    }
  }
  return $clearance
}
set m9_offset ""
set quarter [expr {$m9_strap_pitch / 4.0}]
for {set step 0} {$step * $x_grid < $m9_strap_pitch / 2.0} {incr step} {
  foreach sign {1 -1} {
    set offset [expr {$quarter + $sign * $step * $x_grid}]
    if {$m9_offset eq "" && [strap_clearance $offset $clock_pin_xs] >= $clock_pin_strap_clearance} {
      set m9_offset $offset
    }
  }
}
if {$m9_offset eq ""} {
  error "no mesh offset keeps the straps $clock_pin_strap_clearance um clear of the bank clock pins"
}
puts [format "mesh offset %.3f um, straps %.3f um clear of the bank clock pins" $m9_offset [strap_clearance $m9_offset $clock_pin_xs]]
set m7_offset [expr {$m9_offset + ($m9_strap_width - $m7_strap_width) / 2.0}]
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -pitch $m9_strap_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -pitch $m8_strap_pitch -offset [expr {$m8_strap_pitch / 4.0}]
# The M9 straps are the supply pins, so they run on across the empty rows to
# the die's north and south edges.
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch -offset $m9_offset \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M5} -max_columns $rail_via_columns
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# BANK GRID
# The halo keeps the strips' M6 straps off the banks' side edges, where they
# otherwise stopped 0.064 um from the banks' own M6 and broke its spacing.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells $bank_master -halo $bank_grid_halo
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen

# SUPPLY PINS
# Each M9 strap is one pin shape of its net. The generator's own pins, which
# are the rail ends on the die edge and a short piece at each end of a strap,
# are replaced.
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq $supply_pin_layer} {
        odb::dbBox_create $bpin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      }
    }
  }
  $bpin setPlacementStatus FIRM
  puts "$net_name pin shapes on $supply_pin_layer: [llength [$bpin getBoxes]]"
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage $out_dir 3_pdn

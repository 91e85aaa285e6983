# Counts the signal nets that cross vertical cuts of the top's north strip,
# by the cell or port where each net starts. A net counts at a cut when it
# has pins on both sides of it and all its pins in the strip or on the banks'
# north edges. Buffers are followed back to the logic or port that drives
# them, so a repeated wire counts under its source.
#
#   STRIP_DEF    placed or routed DEF of the top (default: its global route)
#   STRIP_OUT    report file (default build/checks/strip_cuts.txt)
#   STRIP_CUTS   x positions of the cuts in um (default: every 50 um and the
#                die's centre)
#
# Run with: openroad -exit scripts/strip_cuts.tcl

set root_dir [file normalize [file join [file dirname [info script]] ..]]
source $root_dir/flow/common/platform.tcl
source $root_dir/flow/common/outline.tcl

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# INPUTS
set def_file [env_or STRIP_DEF $root_dir/build/pnr/top/10_global_route.def]
set out_file [env_or STRIP_OUT $root_dir/build/checks/strip_cuts.txt]
set bank_lef [env_or STRIP_BANK_LEF $root_dir/build/pnr/bank/l1d_bank.lef]
foreach input [concat [list $def_file $bank_lef $tech_lef] $cell_lefs $sram_lefs] {
  if {![file readable $input]} {
    puts "strip_cuts: missing input $input"
    exit 1
  }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs [list $bank_lef]] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "careen_l1d"} {
  puts "strip_cuts: $def_file holds no careen_l1d"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
# The strip and the banks' north pins lie above this line.
set strip_floor [expr {[$die yMax] - round(($north_strip + 1.0) * $dbu)}]

set cuts [env_or STRIP_CUTS ""]
if {$cuts eq ""} {
  for {set x 50} {$x < $die_width} {incr x 50} {
    lappend cuts $x
  }
  lappend cuts [format %.3f [expr {$die_width / 2.0}]]
}

# SOURCES
proc is_buffer {master} {
  return [regexp {^(BUF|HB)} [$master getName]]
}

proc net_source {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        regsub {\[.*$} [$bterm getName] {} port
        return "port $port"
      }
      return "undriven"
    }
    set inst [$driver getInst]
    if {![is_buffer [$inst getMaster]]} {
      set name [$inst getName]
      regsub -all {\\} $name {} name
      if {[regexp {^(u_bank[0-9]+)$} $name -> bank]} {
        return $bank
      }
      if {[regexp {^(g_strip\[[0-9]+\]\.u_[a-z_0-9]+)} $name -> module]} {
        regsub {\[[0-9]+\]} $module {[*]} module
        return $module
      }
      if {[regexp {^(u_[a-z_0-9]+)\.} $name -> module]} {
        return $module
      }
      return "top logic"
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return "undriven"
    }
    set net $input
  }
  return "buffer loop"
}

# CUTS
foreach cut $cuts {
  set count($cut) 0
}
set strip_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set xs {}
  set low 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [$box yMax]
    }
    if {$y < $strip_floor} {
      set low 1
      break
    }
    lappend xs $x
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    if {[$box yMin] < $strip_floor} {
      set low 1
    }
    lappend xs [$box xMin]
  }
  if {$low || [llength $xs] < 2} {
    continue
  }
  incr strip_nets
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set source ""
  foreach cut $cuts {
    set at [expr {round($cut * $dbu)}]
    if {$left < $at && $right > $at} {
      if {$source eq ""} {
        set source [net_source $net]
      }
      incr count($cut)
      dict incr by_source($cut) $source
    }
  }
}
if {$strip_nets == 0} {
  puts "strip_cuts: no net lies in the north strip of $def_file"
  exit 1
}

# REPORT
file mkdir [file dirname $out_file]
set out [open $out_file w]
puts $out "# Nets crossing vertical cuts of the north strip, from $def_file"
puts $out "# $strip_nets nets lie in the strip; a cut at x um, then its count, then the sources"
foreach cut [lsort -real $cuts] {
  set sources {}
  if {[info exists by_source($cut)]} {
    foreach {source n} [lsort -stride 2 -index 1 -integer -decreasing $by_source($cut)] {
      lappend sources "$source $n"
    }
  }
  puts $out [format "cut %8.3f %5d  %s" $cut $count($cut) [join $sources {, }]]
}
close $out
puts "strip_cuts: wrote $out_file"

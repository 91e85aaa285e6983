source [file join [file dirname [info script]] settings.tcl]

read_db $out_dir/final.odb

# ABSTRACT
# Every layer that holds a shape is blocked across the die.
set lef_file $out_dir/$design.lef
write_abstract_lef -bloat_occupied_layers $lef_file

# M9 holds the supply pins alone, so its blockage is taken out and the
# space between the straps stays open to the chip's grid.
set in [open $lef_file]
set lines [split [read $in] "\n"]
close $in
set kept {}
set inside_obstruction 0
set skipping 0
set dropped 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set inside_obstruction 1
  } elseif {$inside_obstruction && [regexp {^\s*END\s*$} $line]} {
    set inside_obstruction 0
    set skipping 0
  } elseif {$inside_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set skipping [expr {$layer eq "M9"}]
    incr dropped $skipping
  }
  if {!$skipping} {
    lappend kept $line
  }
}
if {$dropped != 1} {
  error "abstract: expected one M9 blockage in $lef_file, found $dropped"
}
set out [open $lef_file w]
puts -nonewline $out [join $kept "\n"]
close $out

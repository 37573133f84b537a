# Cut resistances as the routed-wire extraction reads them from the technology LEF
# On the kit's LEF every via layer must come out with its figure; on a copy with the cut layers' RESISTANCE
# lines taken out, the reader must stop with an error, and never hand the extraction an empty list.

source [file join [file dirname [info script]] .. .. flow common extract.tcl]
set lef [lindex $argv 0]
set work [lindex $argv 1]
file mkdir $work

set cuts [lef_cut_resistances $lef]
foreach layer {Cont Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  if {![dict exists $cuts $layer]} {
    puts "FAIL: no resistance for $layer in $lef: $cuts"
    exit 1
  }
}
puts "test: cut resistances of $lef, ohms a cut: $cuts"

# Bad input: the same LEF without the cut layers' resistance lines
set file [open $lef]
set lines [split [read $file] \n]
close $file
set kept {}
set layer ""
set type ""
foreach line $lines {
  if {[regexp {^LAYER\s+(\S+)\s*$} $line -> layer]} {
    set type ""
  } elseif {[regexp {^END\s} $line]} {
    set layer ""
  } elseif {[regexp {^\s+TYPE\s+(\S+)\s*;} $line -> type]} {
  }
  if {$layer ne "" && $type eq "CUT" && [regexp {^\s+RESISTANCE\s} $line]} {
    continue
  }
  lappend kept $line
}
set bad [file join $work no_cut_resistance.lef]
set file [open $bad w]
puts -nonewline $file [join $kept \n]
close $file
if {[catch {lef_cut_resistances $bad} message]} {
  puts "test: the cut resistance reader failed on a LEF without cut resistances as it must: $message"
  exit 0
}
puts "FAIL: the cut resistance reader accepted $bad"
exit 1

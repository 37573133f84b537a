# Extraction of the routed wires
#
# The platform's RC settings, which every stage reads when it opens, set each via's resistance for the placement
# estimates, and set it on the cut layers of the database too: 2 ohms a cut on Via1 to Via4, where the kit's
# technology LEF gives 20. Extraction reads the cut layers' figures, so the routed wires came out with a tenth of
# the kit's via resistance. On the chip's core_clk tree that made a branch of five buffers 0.12 ns faster at the
# fast corner than on the kit's figures, and a test-mode hold miss of 0.052 ns read as 0.022 ns of slack.
# These procedures put the technology LEF's cut resistances back on the database before the extraction.

# Cut layers of a technology LEF and their resistance in ohms a cut
proc lef_cut_resistances {lef_path} {
  set file [open $lef_path]
  set lines [split [read $file] \n]
  close $file
  set resistances {}
  set layer ""
  set type ""
  foreach line $lines {
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set type ""
    } elseif {$layer ne "" && [regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s+TYPE\s+(\S+)\s*;} $line -> value]} {
      set type $value
    } elseif {$layer ne "" && $type eq "CUT" && [regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
      dict set resistances $layer $value
    }
  }
  if {[dict size $resistances] == 0} {
    error "extract: no cut layer with a resistance in $lef_path"
  }
  return $resistances
}

# Extract the routed wires with the technology LEF's via resistance, and write them to a SPEF file
proc extract_routed_wires {spef_path} {
  set tech_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
  set tech [[ord::get_db] getTech]
  set changed {}
  dict for {name ohms} [lef_cut_resistances $tech_lef] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "extract: cut layer $name of $tech_lef is not in the database"
    }
    if {[$layer getResistance] != $ohms} {
      lappend changed "$name [format %g [$layer getResistance]] to $ohms"
      $layer setResistance $ohms
    }
  }
  puts "extract: cut resistance from the technology LEF, ohms a cut: [join $changed {, }]"
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef_path
}

# Procedures that both ECO patch stages use

# The database keeps flattened names as the DEF writes them, with the hierarchy and bus characters escaped
proc db_name {name} {
  return [string map {/ \\/ [ \\[ ] \\]} $name]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name in the routed database"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name in the routed database"
  }
  return $inst
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no master $name"
  }
  return $master
}

proc pin_sets {} {
  set sets {}
  foreach net [[ord::get_db_block] getNets] {
    dict set sets [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
  return $sets
}

proc eco_net {source} {
  global new_nets
  lassign $source kind name
  if {$kind eq "net"} {
    return [find_net $name]
  }
  if {![dict exists $new_nets $name]} {
    if {[[ord::get_db_block] findNet [db_name $name]] ne "NULL" || [[ord::get_db_block] findNet $name] ne "NULL"} {
      error "eco: the new net $name exists already"
    }
    dict set new_nets $name [odb::dbNet_create [ord::get_db_block] [db_name $name]]
  }
  return [dict get $new_nets $name]
}

# Wire shapes of every routed net that the patch does not touch, to find any that the router moves
proc wire_prints {names} {
  set prints {}
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    set boxes {}
    if {[$net getWire] ne "NULL"} {
      $walker begin [$net getWire]
      while {[$walker next $shape]} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    dict set prints [$net getName] [lsort $boxes]
  }
  return $prints
}

proc moved_nets {nets before} {
  set moved {}
  dict for {name boxes} [wire_prints $nets] {
    if {[dict get $before $name] ne $boxes} {
      lappend moved $name
    }
  }
  return $moved
}

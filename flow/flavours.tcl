# THRESHOLD VOLTAGE FLAVOURS OF A CELL
# The three flavours of an ASAP7 cell (RVT _R, LVT _L, SLVT _SL) have the same outline, pins and obstructions in the
# platform's LEFs and differ only in their implant layers, so a swap between them changes no wire. Sourced by the
# ECO stages (flow/eco.tcl, flow/eco_vt.tcl).

# The next faster flavour of a master (RVT to LVT, LVT to SLVT), or NULL
proc faster_master {master} {
  set name [$master getName]
  if {[regexp {^(.*)_ASAP7_75t_R$} $name -> base]} {
    return [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
  }
  if {[regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
    return [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  }
  return "NULL"
}

# The next slower flavour of a master (SLVT to LVT, LVT to RVT), or NULL
proc slower_master {master} {
  set name [$master getName]
  if {[regexp {^(.*)_ASAP7_75t_SL$} $name -> base]} {
    return [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
  }
  if {[regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
    return [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
  }
  return "NULL"
}

# Whether two master names are flavours of one cell
proc same_cell {name_a name_b} {
  regsub {_ASAP7_75t_(R|L|SL)$} $name_a {} base_a
  regsub {_ASAP7_75t_(R|L|SL)$} $name_b {} base_b
  return [expr {$base_a eq $base_b && [string match *_ASAP7_75t_* $name_a]}]
}

# Data cells along a path, each as a pair of its database instance and its timer instance: the instances that a pin
# of the path belongs to, whose output drives no clock net
proc path_cell_pairs {path_end} {
  set pairs {}
  set seen [dict create]
  foreach pin [[$path_end path] pins] {
    set sta_inst [$pin instance]
    set inst [sta::sta_to_db_inst $sta_inst]
    if {$inst eq "NULL" || $inst eq "" || [dict exists $seen $inst]} {
      continue
    }
    dict set seen $inst 1
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match *_ASAP7_75t_* [$master getName]]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} {
      continue
    }
    lappend pairs [list $inst $sta_inst]
  }
  return $pairs
}

# The database instances of path_cell_pairs
proc path_cells {path_end} {
  set cells {}
  foreach pair [path_cell_pairs $path_end] {
    lappend cells [lindex $pair 0]
  }
  return $cells
}

# Horizontal demand across vertical cut lines of a placed database, by what the crossing nets connect.
# A net crosses a cut when its pins lie on both sides of it. Each crossing net is named by the registers, macros and
# ports that it reaches through buffers, inverters and up to CUT_DEPTH levels of other logic on each side, folded to
# their unit (the register name up to its first bit index), so that the report says which connections load each cut.
# CUT_DB names the database, CUT_XS the cut positions in um, CUT_YMAX an optional upper bound in um: with it, only nets
# whose pins all lie below it (where the data macros stand, so that the crossing must pass over them) are counted.
set db_file $::env(CUT_DB)
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set xs $::env(CUT_XS)
set ymax [expr {[info exists ::env(CUT_YMAX)] ? $::env(CUT_YMAX) : 1e9}]
set ymin [expr {[info exists ::env(CUT_YMIN)] ? $::env(CUT_YMIN) : -1e9}]
set depth [expr {[info exists ::env(CUT_DEPTH)] ? $::env(CUT_DEPTH) : 4}]

proc unit_of {name} {
  # u_stash.data[123]$_DFF_P_ -> u_stash.data ; u_bank0.u_data3.u_ram -> u_bank0.u_data3
  regsub {\.u_ram$} $name {} name
  regsub {\[.*$} $name {} name
  regsub {\$.*$} $name {} name
  set name [string trimright $name "\\ "]
  if {[regexp {^_[0-9]+_$} $name] || [regexp {^(net|split|rebuffer|wire|clkbuf|hold|input|output|place|max_cap|max_length|load_slew|fanout|gate|tie)[0-9_]} $name]} {
    return ""
  }
  return $name
}

# Named ends reached from a pin through logic: direction out (towards loads) or in (towards drivers)
proc ends {iterm dir depth} {
  set found {}
  set frontier [list $iterm]
  set seen [dict create]
  for {set level 0} {$level <= $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach it $frontier {
      set inst [$it getInst]
      set unit [unit_of [$inst getName]]
      if {[[$inst getMaster] isBlock] || [$inst isPad]} {
        lappend found [unit_of [$inst getName]]
        continue
      }
      if {$unit ne ""} {
        lappend found $unit
        continue
      }
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      foreach other [$inst getITerms] {
        set net [$other getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        if {$dir eq "out" && [$other isOutputSignal]} {
          foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
              lappend next $load
            }
          }
          foreach bterm [$net getBTerms] {
            lappend found "port:[regsub {\[.*$} [$bterm getName] {}]"
          }
        } elseif {$dir eq "in" && [$other isInputSignal]} {
          foreach drv [$net getITerms] {
            if {[$drv isOutputSignal]} {
              lappend next $drv
            }
          }
          foreach bterm [$net getBTerms] {
            lappend found "port:[regsub {\[.*$} [$bterm getName] {}]"
          }
        }
      }
    }
    set frontier $next
  }
  set found [lsort -unique $found]
  if {[llength $found] == 0} {
    return {logic}
  }
  if {[llength $found] > 3} {
    return [concat [lrange $found 0 2] +[expr {[llength $found] - 3}]]
  }
  return $found
}

foreach x $xs {
  set cut [expr {round($x * $dbu)}]
  set counts [dict create]
  set total 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set west 0
    set east 0
    set high 0
    set pins {}
    foreach it [$net getITerms] {
      set box [$it getBBox]
      set px [expr {([$box xMin] + [$box xMax]) / 2}]
      set py [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$px < $cut} {incr west} else {incr east}
      if {$py > $ymax * $dbu || $py < $ymin * $dbu} {incr high}
    }
    foreach bt [$net getBTerms] {
      set box [$bt getBBox]
      set px [expr {([$box xMin] + [$box xMax]) / 2}]
      set py [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$px < $cut} {incr west} else {incr east}
      if {$py > $ymax * $dbu || $py < $ymin * $dbu} {incr high}
    }
    if {$west == 0 || $east == 0 || $high > 0} {
      continue
    }
    incr total
    set kind [$net getSigType]
    if {$kind eq "CLOCK"} {
      dict incr counts "clock"
      continue
    }
    set drv ""
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} {
        set drv $it
      }
    }
    if {$drv eq ""} {
      set from "port"
      set to [lsort -unique [concat {*}[lmap it [$net getITerms] {ends $it out $depth}]]]
    } else {
      set from [ends $drv in $depth]
      set to {}
      foreach it [$net getITerms] {
        if {[$it isInputSignal]} {
          lappend to {*}[ends $it out $depth]
        }
      }
      foreach bt [$net getBTerms] {
        lappend to "port:[regsub {\[.*$} [$bt getName] {}]"
      }
      set to [lsort -unique $to]
      if {[llength $to] > 3} {
        set to [concat [lrange $to 0 2] +[expr {[llength $to] - 3}]]
      }
    }
    dict incr counts "[join $from ,] -> [join $to ,]"
  }
  puts "CUT x=$x um y=$ymin..$ymax: $total nets"
  set rows {}
  dict for {key n} $counts {
    lappend rows [list $n $key]
  }
  foreach row [lsort -integer -decreasing -index 0 $rows] {
    puts [format "%6d  %s" {*}$row]
  }
}

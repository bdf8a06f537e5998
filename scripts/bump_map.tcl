# Pads of 16 um on a 50 um pitch for each rail, with VSS offset from VDD by half a pitch in x and y
set pitch 50.0
set pad 16.0
set step 2.0
set offsets {VDD {25.0 25.0} VSS {50.0 50.0}}

set odb build/isu/1_pdn.odb
if {[info exists ::env(ODB)]} {
  set odb $::env(ODB)
}
set toml signoff/isu.toml
if {[info exists ::env(TOML)]} {
  set toml $::env(TOML)
}

read_db $odb
set block [ord::get_db_block]
set units [$block getDefUnits]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($units)}]
set die_bottom [expr {[$die yMin] / double($units)}]
set die_right [expr {[$die xMax] / double($units)}]
set die_top [expr {[$die yMax] / double($units)}]

# M9 STRAPS
# Each strap is kept as its centre line, {x1 y1 x2 y2} in um.
foreach name [dict keys $offsets] {
  set straps($name) {}
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "bump_map: $odb has no net $name"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set x1 [expr {[$box xMin] / double($units)}]
      set y1 [expr {[$box yMin] / double($units)}]
      set x2 [expr {[$box xMax] / double($units)}]
      set y2 [expr {[$box yMax] / double($units)}]
      if {$y2 - $y1 > $x2 - $x1} {
        set middle [expr {($x1 + $x2) / 2}]
        lappend straps($name) [list $middle $y1 $middle $y2]
      } else {
        set middle [expr {($y1 + $y2) / 2}]
        lappend straps($name) [list $x1 $middle $x2 $middle]
      }
    }
  }
}

# SOURCE POINTS
# A pad feeds every strap of its net under it, at points 2 um apart.
proc steps {start end step} {
  set values {}
  for {set value [expr {$start + $step / 2}]} {$value <= $end} {set value [expr {$value + $step}]} {
    lappend values $value
  }
  return $values
}

set missing {}
dict for {name offset} $offsets {
  set points($name) {}
  lassign $offset offset_x offset_y
  for {set y [expr {$die_bottom + $offset_y}]} {$y < $die_top} {set y [expr {$y + $pitch}]} {
    for {set x [expr {$die_left + $offset_x}]} {$x < $die_right} {set x [expr {$x + $pitch}]} {
      set low_x [expr {$x - $pad / 2}]
      set high_x [expr {$x + $pad / 2}]
      set low_y [expr {$y - $pad / 2}]
      set high_y [expr {$y + $pad / 2}]
      set found 0
      foreach strap $straps($name) {
        lassign $strap x1 y1 x2 y2
        if {$x1 == $x2 && $x1 >= $low_x && $x1 <= $high_x} {
          foreach value [steps [expr {max($y1, $low_y)}] [expr {min($y2, $high_y)}] $step] {
            lappend points($name) [list $x1 $value]
            incr found
          }
        } elseif {$y1 == $y2 && $y1 >= $low_y && $y1 <= $high_y} {
          foreach value [steps [expr {max($x1, $low_x)}] [expr {min($x2, $high_x)}] $step] {
            lappend points($name) [list $value $y1]
            incr found
          }
        }
      }
      if {!$found} {
        lappend missing [format "%s pad at (%.1f, %.1f)" $name $x $y]
      }
    }
  }
}

if {[llength $missing]} {
  error "bump_map: no M9 strap under\n  [join $missing "\n  "]"
}

# [POWER] TABLE
# Only the sources of the [power] table are replaced. Its other keys and every table after it are kept.
set handle [open $toml]
set lines [split [read -nonewline $handle] "\n"]
close $handle
set start [lsearch -exact $lines {[power]}]
if {$start < 0} {
  error "bump_map: $toml has no \[power\] table"
}
set end [llength $lines]
for {set index [expr {$start + 1}]} {$index < [llength $lines]} {incr index} {
  if {[regexp {^\[\[?[A-Za-z_][A-Za-z0-9_.-]*\]\]?\s*(#.*)?$} [lindex $lines $index]]} {
    set end $index
    break
  }
}

set table {}
set in_sources 0
foreach line [lrange $lines [expr {$start + 1}] [expr {$end - 1}]] {
  if {[regexp {^\s*sources\.} $line]} {
    set in_sources [expr {![regexp {\]\s*$} $line]}]
    continue
  }
  if {$in_sources} {
    set in_sources [expr {![regexp {^\s*\]\s*$} $line]}]
    continue
  }
  lappend table $line
}
while {[llength $table] && [string trim [lindex $table end]] eq ""} {
  set table [lrange $table 0 end-1]
}
foreach name [dict keys $offsets] {
  lappend table "sources.$name = \["
  foreach point $points($name) {
    lappend table [format {  ["M9", %.3f, %.3f],} {*}$point]
  }
  lappend table "\]"
}
if {$end < [llength $lines]} {
  lappend table ""
}

set handle [open $toml w]
puts $handle [join [concat [lrange $lines 0 $start] $table [lrange $lines $end end]] "\n"]
close $handle

puts "bump_map: [llength $points(VDD)] VDD and [llength $points(VSS)] VSS source points in $toml"

# Writes the die, instances, blockages, port pins and signal nets in um, for layout_png.py and units_png.py
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(BOXES) w]

proc box_um {box} {
  return "[expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]"
}

puts $out "die [box_um [$block getDieArea]]"
puts $out "core [box_um [$block getCoreArea]]"

# INSTANCES
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  puts $out "$kind [box_um [$inst getBBox]] [$inst getName] [$master getName] [$master getType]"
}

foreach blockage [$block getBlockages] {
  puts $out "blockage [box_um [$blockage getBBox]]"
}

# PORT PINS
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin [box_um $box] [$bterm getName] [$bterm getSigType]"
    }
  }
}

# SIGNAL NETS
# A net line gives its type and name, then its drivers before the "to" and its loads after it. A port stands as
# @name, so that it cannot be taken for an instance.
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend drivers [[$iterm getInst] getName]
    } else {
      lappend loads [[$iterm getInst] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers "@[$bterm getName]"
    } else {
      lappend loads "@[$bterm getName]"
    }
  }
  puts $out "net $type [$net getName] [join $drivers] to [join $loads]"
}
close $out

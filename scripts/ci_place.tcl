set input_db $::env(BUILD_DIR)/2_1_global.odb
source flow/setup.tcl

set block [ord::get_db_block]
set failures {}

# CONSTRAINTS THAT MATCH NOTHING
# The functional mode's constraints are read over the flow's, which leave scan_en free and untimed
utl::redirectStringBegin
read_sdc constraints/func.sdc
set sdc_log [utl::redirectStringEnd]
foreach line [split $sdc_log \n] {
  if {[string match {*WARNING STA-*} $line] || [string match {*ERROR*} $line]} {
    lappend failures "constraints: [string trim $line]"
  }
}

# UNCONSTRAINED ENDPOINTS
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set endpoint_log [string trim [utl::redirectStringEnd]]
if {$endpoint_log ne ""} {
  lappend failures "endpoints: $endpoint_log"
}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    lappend failures "macro $name: not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name: outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name: off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin]) && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# SUPPLY PINS
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid $net: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "ci-place: [llength $failures] failures"
  exit 1
}
puts "ci-place: placement, constraints, macros and supplies are clean"

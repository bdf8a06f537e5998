read_db [expr {[info exists ::env(CASE_DB)] ? $::env(CASE_DB) : "$::env(BUILD_DIR)/2_place.odb"}]
set block [ord::get_db_block]

# CHAIN 5 CUT AFTER ITS FIRST FLOP
set net [[$block findBTerm "scan_in\[5\]"] getNet]
while {1} {
  set next ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set next $iterm
    }
  }
  set inst [$next getInst]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    break
  }
  set net [[$inst getFirstOutput] getNet]
}
set qn [[$inst findITerm QN] getNet]
foreach iterm [$qn getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
  }
}

write_db $::env(BUILD_DIR)/cut_chain.odb

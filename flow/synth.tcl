yosys -import
package require json
set ::env(TMPDIR) /tmp

# DESIGN AND OUTPUTS
set handle [open design.json]
set design [json::json2dict [read $handle]]
close $handle
set top [dict get $design top]

set build_dir build/isu
if {[info exists ::env(BUILD_DIR)] && $::env(BUILD_DIR) ne ""} {
  set build_dir $::env(BUILD_DIR)
}
file mkdir $build_dir

# CELL LIBRARIES
# Flops, clock gates, ties and the ABC driver come from the first flavour.
# Mapping for delay puts SLVT on the critical paths. At most 28% of the cells
# may be SLVT, so its share is reported below.
set flavours {R L SL}
set first [lindex $flavours 0]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set seq_lib $lib_dir/asap7sc7p5t_SEQ_${first}VT_SS_nldm_220123.lib

# ABC reads no compressed Liberty
set logic_libs {}
file mkdir $build_dir/lib
foreach flavour $flavours {
  foreach name [list AO_${flavour}VT_SS_nldm_211120 OA_${flavour}VT_SS_nldm_211120 \
                     SIMPLE_${flavour}VT_SS_nldm_211120 INVBUF_${flavour}VT_SS_nldm_220122] {
    set plain $build_dir/lib/asap7sc7p5t_$name.lib
    exec gzip -dc $lib_dir/asap7sc7p5t_$name.lib.gz > $plain
    lappend logic_libs $plain
  }
}

read_liberty -lib $seq_lib {*}$logic_libs
read_liberty -lib $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_64x256.lib views/thermal_sensor_SS.lib

# Scan twins exist only for DFFHQN and DFFLQN, and the platform bars the xp cells
set dont_use {}
foreach pattern {DFFHQx4_* DFFLQx4_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*} {
  lappend dont_use -dont_use $pattern
}

# RTL
set slang_args [list -j 4 --top $top --ignore-assertions]
if {[info exists ::env(COALESCE_ENTRIES)] && $::env(COALESCE_ENTRIES) ne ""} {
  lappend slang_args -G COALESCE_ENTRIES=$::env(COALESCE_ENTRIES)
}
read_slang {*}$slang_args {*}[dict get $design files]
hierarchy -check -top $top

# The port copy of the reset synchronizer has the same inputs as the main one,
# and would be merged into it, putting the whole reset tree back on the ports.
yosys proc
setattr -set keep 1 c:*reset_sync*stage*

# REGISTERS AS IN THE RTL
# The check against the RTL pairs registers by name and starts every register
# without reset at 0. Arrays are therefore mapped here, one register a word,
# because widening renamed counter[4] as counter[1] and read flops taken into
# an array lost their names. Flops get a power-up value of 0 until synth is
# done, so that opt_dff does not fold a flop without reset into the one value
# it is ever loaded with (the ON bit of a stash line, req_flit[1:0]).
memory -nowiden -nordff
setundef -zero -init t:\$dff

# GENERIC SYNTHESIS
# No FSM recoding, which made copy_entry and the snoop cycle one-hot and left
# the binary names on the low bits.
#
# The steps of 'synth -flatten -noabc -nofsm -nordff -extra-map' are written out so that the register req_flit of
# the requester port keeps every bit. Bits 1:0 are loaded with the same constant (both opcodes end in 11), and
# wreduce, then opt_merge once the bits are single flops, made one flop of them, whose output then drove both ports.
# The check against the RTL on r36 found req_flit[0] to differ, the only output it did not prove; bits 4:3, which are
# loaded with the same non-constant value and were merged as well, were not reported. The register is left out of
# wreduce and its bit flops get keep before the first opt_merge that sees them. Bit 5, loaded with 0 only, is a
# constant by then, as on r36, so 82 of the 83 bits are flops.
set req_register "w:u_coherence.req_flit %ci1"
synth -top $top -flatten -noabc -nofsm -nordff -run begin:coarse
yosys proc
yosys check
yosys flatten
yosys opt_expr
yosys opt_clean
yosys check
yosys opt -nodffe -nosdff
yosys opt
yosys wreduce {*}$req_register %n
yosys peepopt
yosys opt_clean
yosys alumacc
yosys share
yosys opt
yosys memory -nomap -nordff
yosys opt_clean
yosys opt -fast -full
yosys memory_map
yosys opt -full
yosys techmap -map +/techmap.v -map +/choices/kogge-stone.v
yosys setattr -set keep 1 {*}$req_register t:\$_*DFF* %i
yosys select -assert-count 82 {*}$req_register t:\$_*DFF* %i
yosys opt -fast
synth -top $top -flatten -noabc -nofsm -nordff -run check:
setattr -unset init w:*

# CLOCK GATES
# The test enable is tied low here and taken over by the scan step.
clockgate -pos ICGx1_ASAP7_75t_$first ENA:CLK:GCLK -tie_lo SE -min_net_size 32

# FLOPS
# Registers are named after their outputs so that equivalence matches them.
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $seq_lib {*}$dont_use
opt

# A flop with an asynchronous reset has no scan twin, so only the reset synchronizers may hold one
select -assert-none t:DFFASRHQN* n:*reset_sync* %d

# LOGIC
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_$first"
puts $constraints "set_load 3.898"
close $constraints

setundef -zero
set abc_libs {}
foreach lib $logic_libs {
  lappend abc_libs -liberty $lib
}
# ABC maps for a delay of 860 ps, not the 1250 ps period: the period less the
# macros' clock-to-output (about 240 ps at SS) and about 150 ps of the wires and
# buffers that placement adds at 100,000 cells, neither of which ABC sees. At
# the full period, and still at 1000 ps, it recovered area on the tag compare
# in stage C, a chain of five or six AND5 gates (290 to 370 ps) ahead of stage
# C's decision.
abc -D 860 -constr $build_dir/abc.constr {*}$abc_libs {*}$dont_use
opt_clean -purge

# TIES AND CLEAN-UP
splitnets
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$first H -locell TIELOx1_ASAP7_75t_$first L
insbuf -buf BUFx2_ASAP7_75t_$first A Y
opt_clean -purge
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v

# REPORT
set stat_libs {}
foreach lib [concat $seq_lib $logic_libs] {
  lappend stat_libs -liberty $lib
}
tee -q -o $build_dir/synth_stat.txt stat {*}$stat_libs

proc count_cells {args} {
  set names [string trim [tee -q -s result.string select -list {*}$args]]
  return [expr {$names eq "" ? 0 : [llength [split $names "\n"]]}]
}

set macros [count_cells t:fakeram* t:thermal_sensor %u]
set cells [count_cells t:*_ASAP7_75t_*]
set flops [count_cells t:DFF*_ASAP7_75t_* t:SDF*_ASAP7_75t_* %u]
set gates [count_cells t:ICG*_ASAP7_75t_*]

set report [open $build_dir/synth_stat.txt a]
puts $report "\nSummary"
puts $report [format "  %-16s %8d" "standard cells" $cells]
puts $report [format "  %-16s %8d" "flops" $flops]
puts $report [format "  %-16s %8d" "clock gates" $gates]
puts $report [format "  %-16s %8d" "macros" $macros]
set shares {}
foreach {flavour name} {R RVT L LVT SL SLVT} {
  set number [count_cells t:*_ASAP7_75t_$flavour]
  set share [expr {$cells ? 100.0 * $number / $cells : 0.0}]
  puts $report [format "  %-16s %8d %6.1f%%" $name $number $share]
  lappend shares [format "%s %.1f%%" $name $share]
}
close $report

puts "synth: $cells cells, $flops flops, $gates clock gates, $macros macros, [join $shares {, }]"

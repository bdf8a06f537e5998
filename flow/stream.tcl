set input_db $::env(BUILD_DIR)/$::env(STREAM_FROM).odb
set ::clock_tree_built 1
source flow/setup.tcl

# FINAL DATABASE
write_db $build/final.odb
write_def $build/final.def
file copy -force $build/$::env(STREAM_FROM).spef $build/final.spef

# GDS
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_64x256.lef $::env(VIEWS_DIR)/thermal_sensor.lef
set gds_files {}
foreach vt {R L SL} {
  lappend gds_files $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
exec $::env(KLAYOUT) -zz -r scripts/stream_gds.py -rd tech=$platform/KLayout/asap7.lyt -rd def_path=$build/final.def \
  -rd lefs=[join [lmap path $lefs {file normalize $path}] ,] -rd gds=[join $gds_files ,] \
  -rd empty=fakeram.*,thermal_sensor -rd out=$build/final.gds >@ stdout 2>@ stderr

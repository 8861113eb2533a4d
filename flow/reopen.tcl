# the final files of a released layout from its archive: make copies the unpacked database to
# 6_final.odb unchanged, and this stage writes the DEF, the netlist, the GDS and the SPEF from it
# as the finishing stage (flow/finish.tcl) does after its fill, with the same writers and options
source flow/setup.tcl
set ::clock_tree_built 1
open_stage $build/6_final.odb
set reports $build/reports
file mkdir $reports

# the released database is routed and filled; a net without a wire would mean a damaged start
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "reopen: $unrouted signal nets have no wire"
}
check_placement -verbose
set antennas [check_antennas -report_file $reports/6_final_antennas.txt]
puts "reopen: $antennas antenna violations"

# DEF and netlist, before extraction, which drops the router's patches from the session's database
write_def $build/6_final.def
write_verilog $build/6_final.v

# GDS, as flow/finish.tcl writes it
set lyt $build/6_final.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt \
  --output $lyt \
  --lef-files {*}$lef_files \
  --reference-dir $build >@ stdout 2>@ stderr
set cell_gds [lmap flavour {L R SL} {string cat $platform/gds/asap7sc7p5t_28_ $flavour _220121a.gds}]
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz \
  -rd design_name=tmr \
  -rd in_def=$build/6_final.def \
  -rd in_files=[join $cell_gds " "] \
  -rd seal_file= \
  -rd out_file=$build/6_final.gds \
  -rd tech_file=$lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# timing on extracted parasitics, with both corners loaded as in the finishing stage
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "reopen %s: setup %.1f ps, tns %.1f ps, hold %.1f ps, hold tns %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
source flow/report.tcl
report_stage 6_final

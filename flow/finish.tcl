source flow/setup.tcl
set ::clock_tree_built 1
open_stage $build/5_eco.odb
set reports $build/reports
file mkdir $reports

# fill
# plain fillers only, since decap cells placed after routing can break spacing to the wires;
# each gap takes the flavour of its neighbours' implant, so all three flavours are offered
filler_placement [concat {*}[lmap flavour {L R SL} {list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]]
global_connect

# final checks
check_placement -verbose
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "finish: $unrouted signal nets have no wire"
}
set antennas [check_antennas -report_file $reports/6_final_antennas.txt]
puts "finish: $antennas antenna violations"

# database, DEF and netlist
# these are written before extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# GDS
# KLayout reads the DEF with the platform's technology file, whose LEF paths must be relative
# to the DEF's folder, or the signal vias are lost with only a warning
set lyt $build/6_final.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt \
  --output $lyt \
  --lef-files {*}$lef_files \
  --reference-dir $build >@ stdout 2>@ stderr
set cell_gds [lmap flavour {L R SL} {string cat $platform/gds/asap7sc7p5t_28_ $flavour _220121a.gds}]

# the fakeram macros have no layout and stay empty cells, as black boxes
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

# timing on extracted parasitics, which reach the timer only through a SPEF
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "finish %s: setup %.1f ps, tns %.1f ps, hold %.1f ps, hold tns %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
report_clock_skew
report_clock_latency
source flow/report.tcl
report_stage 6_final

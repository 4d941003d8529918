# ============================================================================
# lane_finish.tcl
# Filler cells, final database and GDS
# ============================================================================

set build    $::env(SPMV_BUILD)
set design   $::env(SPMV_DESIGN)
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $build/6_eco.odb

# ============================================================================
# Fill
# ============================================================================

# Only plain fillers go in after routing. The decap cells carry M1 shapes
# that can break spacing to the routed M1. Each gap takes the filler of its
# neighbours' threshold flavour.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# ============================================================================
# GDS
# ============================================================================

# KLayout reads the LEFs by paths relative to the DEF's folder, or the
# streamed GDS loses its signal vias.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(SPMV_MACROS) {
  lappend lefs $platform/lef/$macro.lef
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt \
  --output $build/6_final.lyt \
  --lef-files {*}$lefs \
  --reference-dir $build

# The platform ships no layout of its SRAMs, so they stay empty cells.
set cell_gds {}
foreach vt {L R SL} {
  lappend cell_gds $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set ::env(GDS_ALLOW_EMPTY) {fakeram.*|fakeregfile.*}
exec klayout -zz \
  -rd design_name=$design \
  -rd in_def=$build/6_final.def \
  -rd in_files=[join $cell_gds " "] \
  -rd seal_file= \
  -rd out_file=$build/6_final.gds \
  -rd tech_file=$build/6_final.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >& $build/logs/6_final.gds.log
puts "6_final: [file size $build/6_final.gds] bytes of GDS"

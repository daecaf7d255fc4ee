# Detailed route of the trial chip

set_thread_count $::env(TRIAL_THREADS)
set results $::env(TRIAL_RESULTS)

read_lef $::env(TRIAL_TECH_LEF)
read_lef $::env(TRIAL_BLOCK_LEF)
read_def $results/2_grt.def
read_guides $results/2_grt.guide

lassign [split $::env(TRIAL_LAYERS) -] bottom top
detailed_route -output_drc $results/3_drt_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
  -verbose 1 {*}$::env(TRIAL_DRT_ARGS)

write_db $results/3_drt.odb
write_def $results/3_drt.def

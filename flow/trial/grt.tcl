# Global route of the trial chip

set_thread_count $::env(TRIAL_THREADS)
set results $::env(TRIAL_RESULTS)

read_lef $::env(TRIAL_TECH_LEF)
read_lef $::env(TRIAL_BLOCK_LEF)
read_def $results/1_chip.def

set_routing_layers -signal $::env(TRIAL_LAYERS)
global_route -guide_file $results/2_grt.guide -verbose {*}$::env(TRIAL_GRT_ARGS)

write_db $results/2_grt.odb
write_def $results/2_grt.def

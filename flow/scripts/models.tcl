# Timing model of one mode and corner, on the parasitics that sign-off times

foreach lib $::env(MODEL_LIBS) {
  read_liberty $lib
}
read_db $::env(MODEL_DB)

# The second model of a corner keeps the clocks ideal, for the pins whose
# bound ignores clock latency
read_sdc $::env(MODEL_SDC)
if { !$::env(MODEL_IDEAL_CLOCKS) } {
  set_propagated_clock [all_clocks]
}

# Every net of the layout must take its parasitics from the file
read_spef $::env(MODEL_SPEF)
report_parasitic_annotation

write_timing_model -library_name $::env(MODEL_LIBRARY) $::env(MODEL_FILE)
exit

# One corner a session. With several corners loaded the writer takes the
# slow corner's clock-to-output into the fast model too, which hides hold
# misses at the top.
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)

write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name $::env(VIEWS_TOP) $::env(VIEWS_OUT)

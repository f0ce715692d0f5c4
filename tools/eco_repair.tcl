# Repair rounds of the routed ECO stage, in laypnr's own commands. flow/eco.tcl
# loads the routed design and sources this file. Each round of
# repair_routed_timing extracts with the platform's rules, repairs setup and
# then hold, routes the changed nets and extracts again; a round that ends
# worse is undone. -all_gains keeps a round for any gain, since the misses
# left on route-4 were narrow. The margins come from the ECO section of
# flow/config.mk.
#
# drt::check_drc then counts the router's violations on the whole result, for
# the flow's check, and check_antennas counts antenna violations.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
repair_routed_timing -all_gains -more_rounds \
  -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -hold_args [list -hold_missed_only] \
  -extract_args [list -ext_model_file $rules] \
  -route_args [list -droute_end_iter 64]
drt::check_drc -output_file $::env(ECO_REPORTS)/5_4_eco_drc.rpt
check_antennas -report_file $::env(ECO_REPORTS)/5_4_eco_antennas.rpt

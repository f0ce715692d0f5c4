# METAL ECO
# A layout script in a session of its own: $(1) script, $(2) log
PNR_SCRIPT_RUN = $(PNR_EXE) -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
  || { tail -30 $(2); false; }

# The flow's final stage, report and GDS, on the database of the flow
# variant $(1), which holds 6_1_fill.odb and its constraints.
VARIANT_FINAL_RUN = $(FLOW_MAKE) FLOW_VARIANT=$(1) do-6_final.sdc do-6_report do-gds

# A timing session of the ECO on the sign-off run's parasitics: $(1)
# database, $(2) corner, $(3) libraries, $(4) SPEF, $(5) constraints, $(6)
# list of ends, $(7) report, $(8) log. A failed session leaves no report,
# which the comparison then fails on.
ECO_TIMING_RUN = TIMING_DB=$(1) TIMING_CORNER=$(2) TIMING_LIBS="$(3)" TIMING_SPEF=$(4) \
  TIMING_SDC=$(5) TIMING_PATHS=$(6) TIMING_OUT=$(7) \
  $(PNR_EXE) -threads $(THREADS) -exit scripts/eco_timing.tcl > $(8) 2>&1

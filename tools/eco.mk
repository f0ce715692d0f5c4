# METAL ECO
# A layout script in a session of its own: $(1) script, $(2) log
PNR_SCRIPT_RUN = $(PNR_EXE) -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
  || { tail -30 $(2); false; }

# The flow's final stage, report and GDS, on the database of the flow
# variant $(1), which holds 6_1_fill.odb and its constraints.
VARIANT_FINAL_RUN = $(FLOW_MAKE) FLOW_VARIANT=$(1) do-6_final.sdc do-6_report do-gds

# METAL REVISION 1
# Release 1.4 is release 1.3 with a functional change made in the metal
# layers. Its RTL, reference model and bench are release 1.3's with the
# patches of eco/ applied, in a copy under build/rev1/src. Release 1.3's
# files and stages are left as they are.
REV1 := $(BUILD)/rev1
REV1_SRC := $(REV1)/src
REV1_COPIED := rtl model tb models design.json

# The RTL patch goes first, then any other patch in name order.
REV1_PATCH_DIR ?= eco
REV1_PATCHES = $(REV1_PATCH_DIR)/rtl.patch \
  $(filter-out $(REV1_PATCH_DIR)/rtl.patch,$(sort $(wildcard $(REV1_PATCH_DIR)/*.patch)))

.PHONY: rev1-src rev1-synth rev1-equiv

# PATCHED COPY
REV1_SRC_INPUTS = $(sort $(shell find $(REV1_COPIED) -type f)) $(REV1_PATCHES) scripts/rev1_src.py
REV1_SRC_RUN = python3 scripts/rev1_src.py --out $(REV1_SRC) $(addprefix --patch ,$(REV1_PATCHES)) $(REV1_COPIED)

rev1-src:
	$(call staged,rev1-src,echo $(REV1_COPIED) $(REV1_PATCHES),$(REV1_SRC_INPUTS),$(REV1_SRC)/design.json,$(REV1_SRC_RUN))

# SYNTHESIS
# Release 1.3's script, settings and constraints on the patched RTL. The
# file list is taken when the recipe runs, after the copy is made.
REV1_SYNTH_DIR := $(REV1)/synth
REV1_NETLIST := $(REV1_SYNTH_DIR)/$(TOP).v
REV1_RTL_FILES = $(REV1_SRC)/rtl/buteo_pkg.sv \
  $(filter-out $(REV1_SRC)/rtl/buteo_pkg.sv,$(sort $(shell find $(REV1_SRC)/rtl -name '*.sv' 2>/dev/null)))

rev1-synth: rev1-src
	$(call staged,rev1-synth,echo $(TOP) LANES=$(LANES); $(SYNTH_VERSION),$(REV1_RTL_FILES) tools/synth.tcl $(SYNTH_SDC),$(REV1_NETLIST),$(call synth_run,$(REV1_RTL_FILES),$(REV1_SYNTH_DIR)))

# EQUIVALENCE
# The ECO netlist against the patched RTL, in the three jobs of release
# 1.3's check. The flop that holds u_csr.replay_high is a spare flop, which
# the layout keeps under its spare name. The copies given to the
# equivalence tool take the register's name from the ECO's map of such
# flops.
REV1_EQUIV_DIR ?= $(REV1)/equiv
REV1_EQUIV_NETLIST ?= $(FLOW_DIR)/results/asap7/$(TOP)/rev1/6_final.v
REV1_REGISTER_MAP ?= $(REV1)/eco/registers.map

rev1-equiv: rev1-synth
	@test -s $(REV1_EQUIV_NETLIST) || { echo "rev1-equiv: $(REV1_EQUIV_NETLIST) is missing; run make rev1 first"; false; }
	@test -s $(REV1_REGISTER_MAP) || { echo "rev1-equiv: $(REV1_REGISTER_MAP) is missing or empty; run make rev1 first"; false; }
	$(call equiv_run,$(REV1_RTL_FILES),$(REV1_SRC)/models,$(REV1_EQUIV_NETLIST),$(REV1_SYNTH_DIR)/stages,$(REV1_EQUIV_DIR),$(REV1_REGISTER_MAP))

# FLAG PROOF
# The set and clear rules of replay_high, which the bench cannot place to
# the cycle, proven on the patched CSR block.
.PHONY: rev1-formal

rev1-formal: rev1-src
	$(MAKE) --no-print-directory formal FORMAL_PROOFS=replay_flag FORMAL_DIR=$(REV1)/formal

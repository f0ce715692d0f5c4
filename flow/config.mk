# DESIGN
export DESIGN_NAME = buteo_rte
export PLATFORM = asap7
export FLOW_ROOT := $(abspath $(dir $(DESIGN_CONFIG)))

export SYNTH_NETLIST_FILES ?= $(abspath $(FLOW_ROOT)/../build/synth/buteo_rte.v)
export FLOW_SDC ?= $(abspath $(FLOW_ROOT)/../constraints/flow.sdc)
export SDC_FILE = $(FLOW_SDC)

# LVT gives flops, taps and fillers. SLVT serves late paths and the clock
# trees.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC

MACROS = fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64
MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# The macros have a typical view only, so it serves both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# DFFHQx4 and the other flops without a scan twin stay barred in repair too.
# The tree builder sizes the clock gates that it copies by their load, so
# ICGx1 to ICGx5 stay free. With only ICGx1 free, a copy driving some 30
# registers took 50 to 60 ps at SS, and the tree padded the ungated
# branches to match (trials 13c and 13d, runs/closure_5.rst). The
# double-height gates and the two largest stay barred. The platform sets
# this list after this file, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* \
  ICGx*DC* ICGx6* ICGx8* \
  DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL

export LAYER_PARASITICS_FILE = $(FLOW_ROOT)/rc.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export SKIP_REPORT_METRICS = 1

# FLOORPLAN
# The floorplan script sizes the die from the synthesized area and places
# the macros and pins itself.
export CORE_UTILIZATION = 63
# Routed cell area over the synthesized cell area with its scan flops, from
# the routed run 8a (11,898 against 9,998 um2).
export CELL_AREA_GROWTH = 1.19
export CORE_ASPECT_RATIO = 0.5
# The height is set rather than sized, so that a change of the netlist does
# not move the outline. The per-flow hold stamps of release 2.1 took the
# outline of releases 1.1 to 2.0 (446.04 x 223.02 um) to 64.5% (trial 14a),
# so the die is eight rows taller, 450.36 x 225.18 um, for 63.1% (trial 14c).
export DIE_HEIGHT = 225.18
export CORE_MARGIN = 2
export PRE_FLOORPLAN_TCL = $(FLOW_ROOT)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_ROOT)/pins.tcl
export TAPCELL_TCL = $(FLOW_ROOT)/tapcell.tcl
export PDN_TCL = $(FLOW_ROOT)/pdn.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# The macros are placed by the floorplan script, so the macro placer only
# draws soft blockages of its halo around them. The platform's 10 um halo
# kept cells off 5.6 um around every macro and packed the logic into 85 %
# of the rows that were left, which overflowed global routing at the south
# edge. The row halo above is the only keep-out.
export MACRO_PLACE_HALO = 0 0

# Synthesis has sized the netlist for its clock. Sizing again before any
# placement only grows the cells that set the die, so the step just removes
# synthesis buffers and leaves repair to timing-driven placement.
export REMOVE_ABC_BUFFERS = 1

# PLACE
# The chains are stitched by location once the first global placement has
# put the flops in place. The pins are placed by the floorplan, so the
# placement without pins is skipped and the timing-driven placement is the
# first.
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/scan_stitch.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_DETAIL_PLACE_TCL = $(FLOW_ROOT)/detail_place.tcl

# Spare cells for metal-only ECOs, one group in each lane tile, one in the
# spine and one beside each unit below. The stitching hook adds them before
# it builds the chains, so the spare flops join the chains. A group holds
# these LVT cells (about 13.6 um2 with its ties).
export SPARE_CELLS = SDFHx1_ASAP7_75t_L:12 INVx1_ASAP7_75t_L:12 INVx2_ASAP7_75t_L:4 \
  BUFx2_ASAP7_75t_L:8 NAND2x1_ASAP7_75t_L:12 NOR2x1_ASAP7_75t_L:12 \
  AOI21x1_ASAP7_75t_L:8 OAI21x1_ASAP7_75t_L:8 AOI22x1_ASAP7_75t_L:8 \
  OAI22x1_ASAP7_75t_L:8 AO22x1_ASAP7_75t_L:8 XOR2x1_ASAP7_75t_L:2
export SPARE_UNITS = dispatch egress replay csr

# CTS
# Timing repair runs in the hook, after the constraints have been read
# against the built tree.
export PRE_CTS_TCL = $(FLOW_ROOT)/cts.tcl
export POST_CTS_TCL = $(FLOW_ROOT)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Skew is bounded at 40 ps, since the tree builder otherwise spends it on
# timing, clock gates may be copied next to their registers, and the leaves
# aim at 45 ps of slew on the register clock pins. These are options of the
# layout tool's own tree builder, which tools/tools.mk passes in
# CTS_TOOL_ARGS. With LVT leaves at the libraries' slew of 33 ps, the tree
# took 1,131 leaf buffers and up to 16 levels, and its insertion delay
# reached 408 ps at SS. Every level takes SLVT buffers, and the looser leaf
# slew saves a level on the longest branches, which keeps the insertion
# delay under 380 ps across the die.
export CTS_ARGS = $(CTS_TOOL_ARGS) \
  -buf_list {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -root_buf BUFx24_ASAP7_75t_SL -tree_buf BUFx24_ASAP7_75t_SL
export HOLD_SLACK_MARGIN = 3

# The trials of a designed clk_core trunk (runs/clock_trunk_1.rst) run with
# CLOCK_TRUNK = fixed, which keeps the trunk nets as drawn, or free, which
# lets the builder buffer and even them out. Left empty, the builder builds
# the whole tree.
export CLOCK_TRUNK ?=

# ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_ROOT)/route_repair.tcl

# ECO
# The routed ECO aims at 10 ps of setup slack on extracted wires, since the
# whole sign-off run on route-4 read its worst path 8 ps worse than the
# flow's extraction of the same layout (-33.4 against -25.5 ps). Hold aims
# at 3 ps here and in the stages before. On run 7 the flow's routed hold and
# the sign-off's differed by 0.4 ps (+6.7 against +6.3 ps), and the 5 ps
# taken until then padded every end that met hold by less.
# With hold repaired only at the ends under the margin, the whole sign-off
# run on run 11 read five egress ends up to 1.6 ps under 0 at FF where the
# flow's extraction had left them at 3 ps or more (4.1 ps worst). On the
# same layout the sign-off extraction read the worst egress end 9.8 ps
# below the flow's (runs/parasitics_1.rst), so the ECO aims at 10 ps of
# hold.
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN = 10

# FINAL


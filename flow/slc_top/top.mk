# slc_top targets, included by the root Makefile
# The slice is a hardened block here: its abstract and timing views come from
# the slice flow under SLICE_VIEWS.

export SLC_ROOT ?= $(abspath .)
export FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
PYTHON ?= python3
STAGE ?= $(PYTHON) flow/common/stage.py

TOP := build/slc_top
TOP_CONFIG := flow/slc_top/config.mk
TOP_RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
export SLC_TOP_RTL = $(abspath $(TOP_RTL))
TOP_SDC := constraints/slc_top.func.sdc constraints/slc_top.shift.sdc flow/slc_top/flow.sdc
TOP_LAYOUT := scripts/floorplan_top.py flow/slc_top/make_tracks.tcl flow/slc_top/pdn.tcl flow/slc_top/reserve_m7.tcl flow/slc_top/place_lanes.tcl \
  flow/slc_top/scan_replace.tcl flow/slc_top/scan_stitch.tcl flow/slc_top/place_repair.tcl flow/slc_top/set_rc.tcl
SLICE_VIEWS ?= build/slc_slice/views
export SLC_SLICE_VIEWS = $(abspath $(SLICE_VIEWS))
TOP_SLICE_VIEWS := $(SLICE_VIEWS)/slc_slice.lef $(SLICE_VIEWS)/slc_slice_slow.lib $(SLICE_VIEWS)/slc_slice_fast.lib
TOP_CTS := flow/slc_top/pre_cts.tcl flow/slc_top/post_cts.tcl flow/slc_top/set_rc.tcl flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl \
  flow/scripts/clock_groups.tcl

# ORFS's own metrics reports took about ten minutes a stage at the top (run
# slc_top_cts_3a). The figures come from sign-off and the report targets.
slc_top-%: export SKIP_REPORT_METRICS = 1

.PHONY: slc_top-views slc_top-netlist slc_top-synth slc_top-floorplan slc_top-place slc_top-cts slc_top-grt slc_top-route slc_top-eco slc_top-final \
  slc_top-signoff slc_top-early slc_top-check slc_top-report slc_top-flat-timing

# The netlist alone, which needs no slice views
slc_top-netlist:
	@test -n "$(strip $(TOP_RTL))" || { echo "slc_top: no RTL list (design.json or TOP_RTL)"; exit 1; }
	$(STAGE) --name $@ --stamp $(TOP)/netlist.hash --output $(TOP)/synth.v \
	  $(addprefix --input ,$(TOP_RTL) $(TOP_CONFIG) $(TOP_SDC) $(FLOW_COMMON) $(SYNTH_SCRIPTS)) \
	  --setting "dont_use=$(DONT_USE_SYNTH)" \
	  -- sh -c 'rm -f $(TOP)/orfs/results/asap7/slc_top/base/1_* && \
	    $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(SLC_ROOT)/$(TOP_CONFIG) WORK_HOME=$(SLC_ROOT)/$(TOP)/orfs \
	      NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_SYNTH)" do-yosys-canonicalize do-yosys && \
	    cp $(TOP)/orfs/results/asap7/slc_top/base/1_2_yosys.v $(TOP)/synth.v'

# The top reads the slice views from synthesis on, so they come first, also
# under make -j.
slc_top-synth: slc_slice-views
	@test -n "$(strip $(TOP_RTL))" || { echo "slc_top: no RTL list (design.json or TOP_RTL)"; exit 1; }
	SLC_RTL_FILES="$(TOP_RTL)" $(STAGE) --name $@ --stamp $(TOP)/synth.hash \
	  --output $(TOP)/synth.odb --output $(TOP)/synth.v \
	  $(addprefix --input ,$(TOP_RTL) $(TOP_CONFIG) $(TOP_SDC) $(TOP_SLICE_VIEWS) $(FLOW_COMMON) $(SYNTH_SCRIPTS)) \
	  --setting "dont_use=$(DONT_USE_SYNTH)" \
	  --input-section flow/common/orfs.sh:synth \
	  -- flow/common/orfs.sh slc_top synth

slc_top-floorplan: slc_top-synth
	$(STAGE) --name $@ --stamp $(TOP)/floorplan.hash \
	  --output $(TOP)/floorplan.odb \
	  $(addprefix --input ,$(TOP)/synth.odb $(TOP_CONFIG) $(TOP_SDC) $(TOP_LAYOUT) $(TOP_SLICE_VIEWS) $(FLOW_COMMON)) \
	  --setting "dont_use=$(DONT_USE_LAYOUT)" \
	  --input-section flow/common/orfs.sh:floorplan \
	  -- sh -c '$(PYTHON) scripts/floorplan_top.py --slice-lef $(SLICE_VIEWS)/slc_slice.lef --out $(TOP)/floorplan && flow/common/orfs.sh slc_top floorplan'

slc_top-place: slc_top-floorplan
	$(STAGE) --name $@ --stamp $(TOP)/place.hash \
	  --output $(TOP)/place.odb \
	  $(addprefix --input ,$(TOP)/floorplan.odb $(TOP_CONFIG) $(TOP_SDC) $(TOP_LAYOUT) $(TOP_SLICE_VIEWS) $(FLOW_COMMON)) \
	  --setting "dont_use=$(DONT_USE_LAYOUT)" \
	  --input-section flow/common/orfs.sh:place \
	  -- flow/common/orfs.sh slc_top place

slc_top-cts: slc_top-place
	$(STAGE) --name $@ --stamp $(TOP)/cts.hash \
	  --output $(TOP)/cts.odb \
	  $(addprefix --input ,$(TOP)/place.odb $(TOP)/place.sdc $(TOP_CONFIG) $(TOP_SDC) $(TOP_CTS) $(TOP_SLICE_VIEWS) $(FLOW_COMMON)) \
	  --setting "dont_use=$(DONT_USE_LAYOUT)" \
	  --input-section flow/common/orfs.sh:cts \
	  -- flow/common/orfs.sh slc_top cts

slc_top-grt: slc_top-cts
	$(STAGE) --name $@ --stamp $(TOP)/grt.hash \
	  --output $(TOP)/grt.odb \
	  $(addprefix --input ,$(TOP)/cts.odb $(TOP)/cts.sdc $(TOP_CONFIG) $(TOP_SLICE_VIEWS) $(FLOW_COMMON)) \
	  --setting "dont_use=$(DONT_USE_LAYOUT)" \
	  --input-section flow/common/orfs.sh:grt \
	  -- flow/common/orfs.sh slc_top grt

slc_top-route: slc_top-grt
	$(STAGE) --name $@ --stamp $(TOP)/route.hash \
	  --output $(TOP)/route.odb \
	  $(addprefix --input ,$(TOP)/grt.odb $(TOP)/grt.sdc $(TOP_CONFIG) $(TOP_SLICE_VIEWS) $(FLOW_COMMON)) \
	  --setting "dont_use=$(DONT_USE_LAYOUT)" \
	  --input-section flow/common/orfs.sh:route \
	  -- flow/common/orfs.sh slc_top route

# Repair on the extracted wires of the routed top, and the changed nets
# routed again (flow/slc_top/eco.tcl)
slc_top-eco: slc_top-route
	$(STAGE) --name $@ --stamp $(TOP)/eco.hash \
	  --output $(TOP)/eco.odb \
	  $(addprefix --input ,$(TOP)/route.odb $(TOP)/route.sdc $(TOP_CONFIG) $(TOP_SLICE_VIEWS) $(FLOW_COMMON) \
	    flow/slc_top/eco.tcl flow/slc_top/set_rc.tcl flow/scripts/clock_groups.tcl flow/scripts/slew_repeaters.tcl) \
	  --setting "dont_use=$(DONT_USE_LAYOUT)" --setting "output_load=$(SLICE_OUTPUT_LOAD_FF)" \
	  --input-section flow/common/orfs.sh:top_eco \
	  -- env SLC_SLICE_OUTPUT_LOAD_FF=$(SLICE_OUTPUT_LOAD_FF) flow/common/orfs.sh slc_top top_eco

slc_top-final: slc_top-eco
	$(STAGE) --name $@ --stamp $(TOP)/final.hash \
	  --output $(TOP)/final.odb --output $(TOP)/final.gds --output $(TOP)/final.v \
	  $(addprefix --input ,$(TOP)/eco.odb $(TOP)/eco.sdc $(TOP_CONFIG) $(TOP_SLICE_VIEWS) $(SLICE_VIEWS)/slc_slice.gds $(FLOW_COMMON)) \
	  --setting "dont_use=$(DONT_USE_LAYOUT)" \
	  --input-section flow/common/orfs.sh:final \
	  -- env SLC_FINAL_FROM=eco flow/common/orfs.sh slc_top final

# Hand-off views of the top: LEF, Liberty one corner a session, netlist,
# GDS, SPEF and the SDC of each mode and corner
TOP_VIEWS := $(TOP)/views
slc_top-views: slc_top-final
	@mkdir -p $(TOP_VIEWS)
	sed '/^set_driving_cell/d' constraints/slc_top.func.sdc > $(TOP)/views.sdc
	SLC_VIEWS_SDC=$(abspath $(TOP)/views.sdc) $(STAGE) --name $@ --stamp $(TOP)/views.hash \
	  $(addprefix --output ,$(addprefix $(TOP_VIEWS)/slc_top,.lef _slow.lib _fast.lib _typical.lib .gds .v)) \
	  $(addprefix --input ,$(TOP)/final.odb $(TOP)/final.spef $(TOP)/final.gds $(TOP)/final.v \
	    $(TOP)/views.sdc $(TOP_CONFIG) $(TOP_SLICE_VIEWS) $(FLOW_COMMON) flow/scripts/write_views.tcl) \
	  --input-section flow/common/orfs.sh:views \
	  -- flow/common/orfs.sh slc_top views
	cp $(TOP)/final.spef $(TOP_VIEWS)/
	$(MAKE) --no-print-directory slc_top-handoff

# Hand-off SDC of each mode and corner, and its read-back (see slc_slice-handoff)
.PHONY: slc_top-handoff slc_top-handoff-check
slc_top-handoff:
	$(STAGE) --name $@ --stamp $(TOP)/handoff.hash \
	  $(addprefix --output ,$(call handoff_sdc,slc_top,$(TOP))) \
	  $(addprefix --input ,$(TOP)/final.odb $(TOP)/final.spef constraints/slc_top.func.sdc constraints/slc_top.shift.sdc \
	    $(addprefix $(SLICE_VIEWS)/slc_slice_,$(addsuffix .lib,$(HANDOFF_CORNERS))) scripts/write_handoff_sdc.tcl /opt/signoff/sdc.tcl) \
	  -- $(call write_handoff,slc_top,$(TOP),$(SLICE_VIEWS))

slc_top-handoff-check:
	$(PYTHON) scripts/check_handoff_sdc.py --design slc_top --build $(TOP) --signoff build/signoff/slc_top \
	  --slice-views $(SLICE_VIEWS) --jobs $(NUM_CORES)

slc_top-signoff: slc_top-final
	signoff run signoff/slc_top.toml --out build/signoff/slc_top -j $(NUM_CORES) $(SIGNOFF_FLAGS)

# Constraints and taps before routing, on the synthesized netlist
slc_top-early: slc_top-netlist
	signoff run signoff/slc_top.toml --early $(TOP)/synth.v

# Floorplan, pin, layer and scan targets of the placed top
slc_top-check: slc_top-place
	$(PYTHON) scripts/check_floorplan.py --level slc_top --odb $(TOP)/place.odb

# Timing of the placed top, worst paths, congestion and a picture
slc_top-report: slc_top-place
	flow/common/report.sh slc_top place

# Flat timing across the top and the four slice copies, on the final
# netlists and extracted wires of both levels, one corner and mode a session
# Each session holds about 4.1 GB and takes about 5 minutes at SS: with six
# at once beside revision B's top ECO (about 23 GB) in make signoff, the
# machine's 47 GB would run out, as it did for that ECO beside a sign-off run
# and flat timing at four sessions.
FLAT_JOBS ?= 3
slc_top-flat-timing:
	scripts/flat_timing.sh $(TOP)/flat $(FLAT_JOBS)

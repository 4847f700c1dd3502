# Revision B: the late no-promote change, included by the root Makefile
# The frozen sources and scripts stay as they are. The patches of eco/ are
# applied to a copy (build/eco/src), which the bench and the RTL proof read.
# The change is a script of each level (flow/eco/LEVEL.tcl), run on revision
# A's synthesized netlist for the equivalence check's reference and on its
# signed-off database for the layout, ahead of the usual final stage.

ECO := build/eco
SLICE_B := build/slc_slice_b
TOP_B := build/slc_top_b
ECO_PATCHES := eco/no_promote_rtl.patch eco/no_promote_tb.patch
ECO_COPIED := $(shell find rtl tb model tests doc designs -type f -not -name '*.pyc' 2>/dev/null | sort) design.json
SLICE_B_VIEWS := $(SLICE_B)/views
ECO_LAYOUT := flow/eco/place_route.tcl flow/scripts/v1_clear.tcl flow/scripts/v1_rule.tcl

.PHONY: eco-sources slc_slice_b-synth slc_slice_b-eco slc_slice_b-final slc_slice_b-views slc_slice_b-signoff \
  slc_top_b-synth slc_top_b-eco slc_top_b-final slc_top_b-views slc_top_b-signoff revision_b

eco-sources:
	$(STAGE) --name $@ --stamp $(ECO)/sources.hash \
	  --output $(ECO)/design.json --output $(ECO)/slc_slice.json --output $(ECO)/slc_slice.files --output $(ECO)/slc_top.files \
	  $(addprefix --input ,$(ECO_PATCHES) scripts/eco_sources.py $(ECO_COPIED)) \
	  -- $(PYTHON) scripts/eco_sources.py --out $(ECO) $(ECO_PATCHES)

# slc_slice
# Revision B's reference netlist: the change written into revision A's
# synthesized netlist by the layout's own script (flow/eco/common.tcl)
slc_slice_b-synth: eco-sources slc_slice-synth
	$(STAGE) --name $@ --stamp $(SLICE_B)/synth.hash \
	  --output $(SLICE_B)/synth.v \
	  $(addprefix --input ,$(SLICE)/synth.v $(ECO_PATCHES) $(SLICE_CONFIG) $(FLOW_COMMON) flow/eco/slc_slice.tcl flow/eco/common.tcl \
	    flow/slc_top/write_netlist.tcl) \
	  --setting "dont_use=$(DONT_USE_LAYOUT)" \
	  --input-section flow/common/orfs.sh:revision_b_netlist \
	  -- env SLC_FROM=$(SLC_ROOT)/$(SLICE) SLC_BUILD=$(SLC_ROOT)/$(SLICE_B) flow/common/orfs.sh slc_slice revision_b_netlist

slc_slice_b-eco: slc_slice_b-synth slc_slice-final
	$(STAGE) --name $@ --stamp $(SLICE_B)/eco.hash \
	  --output $(SLICE_B)/eco.odb --output $(SLICE_B)/eco.sdc \
	  $(addprefix --input ,$(SLICE)/eco.odb $(SLICE)/eco.sdc $(SLICE)/route.guide $(ECO_PATCHES) $(SLICE_CONFIG) \
	    $(SLICE_CTS_CONFIG) $(FLOW_COMMON) flow/eco/slc_slice.tcl flow/eco/common.tcl $(ECO_LAYOUT)) \
	  --setting "dont_use=$(DONT_USE_LAYOUT)" \
	  --input-section flow/common/orfs.sh:revision_b \
	  -- env SLC_FROM=$(SLC_ROOT)/$(SLICE) SLC_BUILD=$(SLC_ROOT)/$(SLICE_B) flow/common/orfs.sh slc_slice revision_b

slc_slice_b-final: slc_slice_b-eco
	$(STAGE) --name $@ --stamp $(SLICE_B)/final.hash \
	  --output $(SLICE_B)/final.odb --output $(SLICE_B)/final.gds --output $(SLICE_B)/final.v \
	  $(addprefix --input ,$(SLICE_B)/eco.odb $(SLICE_B)/eco.sdc $(SLICE_CONFIG) $(FLOW_COMMON)) \
	  --setting "dont_use=$(DONT_USE_LAYOUT)" \
	  --input-section flow/common/orfs.sh:final \
	  -- env SLC_BUILD=$(SLC_ROOT)/$(SLICE_B) SLC_FINAL_FROM=eco flow/common/orfs.sh slc_slice final

slc_slice_b-views: slc_slice_b-final
	@mkdir -p $(SLICE_B_VIEWS)
	sed '/^set_driving_cell/d' constraints/slc_slice.func.sdc > $(SLICE_B)/views.sdc
	SLC_VIEWS_SDC=$(abspath $(SLICE_B)/views.sdc) $(STAGE) --name $@ --stamp $(SLICE_B)/views.hash \
	  --setting "input_slew=$(SLICE_INPUT_SLEW_PS)" --setting "output_load=$(SLICE_OUTPUT_LOAD_FF)" \
	  $(addprefix --output ,$(addprefix $(SLICE_B_VIEWS)/slc_slice,.lef _slow.lib _fast.lib _typical.lib .gds .v)) \
	  $(addprefix --input ,$(SLICE_B)/final.odb $(SLICE_B)/final.spef $(SLICE_B)/final.gds $(SLICE_B)/final.v \
	    $(SLICE_B)/views.sdc $(SLICE_CONFIG) $(FLOW_COMMON) flow/scripts/write_views.tcl \
	    scripts/view_pin_limits.py) \
	  --input-section flow/common/orfs.sh:views \
	  -- sh -c 'env SLC_BUILD=$(SLC_ROOT)/$(SLICE_B) flow/common/orfs.sh slc_slice views && \
	    $(PYTHON) scripts/view_pin_limits.py --limit $(SLICE_INPUT_SLEW_PS) --output-load $(SLICE_OUTPUT_LOAD_FF) $(addprefix $(SLICE_B_VIEWS)/slc_slice,_slow.lib _typical.lib _fast.lib)'

# Hand-off SDC of each mode and corner, and its read-back (see slc_slice-handoff)
.PHONY: slc_slice_b-handoff slc_slice_b-handoff-check slc_top_b-handoff slc_top_b-handoff-check
slc_slice_b-handoff: slc_slice_b-views
	$(STAGE) --name $@ --stamp $(SLICE_B)/handoff.hash \
	  $(addprefix --output ,$(call handoff_sdc,slc_slice,$(SLICE_B))) \
	  $(addprefix --input ,$(SLICE_B)/final.odb $(SLICE_B)/final.spef constraints/slc_slice.func.sdc \
	    constraints/slc_slice.shift.sdc scripts/write_handoff_sdc.tcl /opt/signoff/sdc.tcl) \
	  -- $(call write_handoff,slc_slice,$(SLICE_B))

slc_slice_b-handoff-check:
	$(PYTHON) scripts/check_handoff_sdc.py --design slc_slice --build $(SLICE_B) --signoff build/signoff/slc_slice_b --jobs $(NUM_CORES)

slc_slice_b-signoff: slc_slice_b-final
	signoff run signoff/slc_slice_b.toml --out build/signoff/slc_slice_b -j $(NUM_CORES) $(SIGNOFF_FLAGS)

# slc_top, on revision B's slice views
slc_top_b-%: export SLC_SLICE_VIEWS = $(abspath $(SLICE_B_VIEWS))
TOP_B_SLICE_VIEWS := $(SLICE_B_VIEWS)/slc_slice.lef $(SLICE_B_VIEWS)/slc_slice_slow.lib $(SLICE_B_VIEWS)/slc_slice_fast.lib

slc_top_b-synth: eco-sources slc_top-synth slc_slice_b-views
	$(STAGE) --name $@ --stamp $(TOP_B)/synth.hash \
	  --output $(TOP_B)/synth.v \
	  $(addprefix --input ,$(TOP)/synth.v $(ECO_PATCHES) $(TOP_CONFIG) $(TOP_B_SLICE_VIEWS) $(FLOW_COMMON) flow/eco/slc_top.tcl flow/eco/common.tcl \
	    flow/slc_top/write_netlist.tcl) \
	  --setting "dont_use=$(DONT_USE_LAYOUT)" \
	  --input-section flow/common/orfs.sh:revision_b_netlist \
	  -- env SLC_FROM=$(SLC_ROOT)/$(TOP) SLC_BUILD=$(SLC_ROOT)/$(TOP_B) flow/common/orfs.sh slc_top revision_b_netlist

slc_top_b-eco: slc_top_b-synth slc_top-final
	$(STAGE) --name $@ --stamp $(TOP_B)/eco.hash \
	  --output $(TOP_B)/eco.odb --output $(TOP_B)/eco.sdc \
	  $(addprefix --input ,$(TOP)/eco.odb $(TOP)/eco.sdc $(TOP)/route.guide $(ECO_PATCHES) $(TOP_CONFIG) $(TOP_B_SLICE_VIEWS) \
	    $(FLOW_COMMON) flow/eco/slc_top.tcl flow/eco/common.tcl flow/eco/relink.tcl $(ECO_LAYOUT)) \
	  --setting "dont_use=$(DONT_USE_LAYOUT)" \
	  --input-section flow/common/orfs.sh:top_revision_b \
	  -- env SLC_FROM=$(SLC_ROOT)/$(TOP) SLC_BUILD=$(SLC_ROOT)/$(TOP_B) flow/common/orfs.sh slc_top top_revision_b

slc_top_b-final: slc_top_b-eco
	$(STAGE) --name $@ --stamp $(TOP_B)/final.hash \
	  --output $(TOP_B)/final.odb --output $(TOP_B)/final.gds --output $(TOP_B)/final.v \
	  $(addprefix --input ,$(TOP_B)/eco.odb $(TOP_B)/eco.sdc $(TOP_CONFIG) $(TOP_B_SLICE_VIEWS) $(SLICE_B_VIEWS)/slc_slice.gds $(FLOW_COMMON)) \
	  --setting "dont_use=$(DONT_USE_LAYOUT)" \
	  --input-section flow/common/orfs.sh:final \
	  -- env SLC_BUILD=$(SLC_ROOT)/$(TOP_B) SLC_FINAL_FROM=eco flow/common/orfs.sh slc_top final

TOP_B_VIEWS := $(TOP_B)/views
slc_top_b-views: slc_top_b-final
	@mkdir -p $(TOP_B_VIEWS)
	sed '/^set_driving_cell/d' constraints/slc_top.func.sdc > $(TOP_B)/views.sdc
	SLC_VIEWS_SDC=$(abspath $(TOP_B)/views.sdc) $(STAGE) --name $@ --stamp $(TOP_B)/views.hash \
	  $(addprefix --output ,$(addprefix $(TOP_B_VIEWS)/slc_top,.lef _slow.lib _fast.lib _typical.lib .gds .v)) \
	  $(addprefix --input ,$(TOP_B)/final.odb $(TOP_B)/final.spef $(TOP_B)/final.gds $(TOP_B)/final.v \
	    $(TOP_B)/views.sdc $(TOP_CONFIG) $(TOP_B_SLICE_VIEWS) $(FLOW_COMMON) flow/scripts/write_views.tcl) \
	  --input-section flow/common/orfs.sh:views \
	  -- env SLC_BUILD=$(SLC_ROOT)/$(TOP_B) flow/common/orfs.sh slc_top views
	cp $(TOP_B)/final.spef $(TOP_B_VIEWS)/
	$(MAKE) --no-print-directory slc_top_b-handoff

slc_top_b-handoff:
	$(STAGE) --name $@ --stamp $(TOP_B)/handoff.hash \
	  $(addprefix --output ,$(call handoff_sdc,slc_top,$(TOP_B))) \
	  $(addprefix --input ,$(TOP_B)/final.odb $(TOP_B)/final.spef constraints/slc_top.func.sdc constraints/slc_top.shift.sdc \
	    $(addprefix $(SLICE_B_VIEWS)/slc_slice_,$(addsuffix .lib,$(HANDOFF_CORNERS))) scripts/write_handoff_sdc.tcl /opt/signoff/sdc.tcl) \
	  -- $(call write_handoff,slc_top,$(TOP_B),$(SLICE_B_VIEWS))

slc_top_b-handoff-check:
	$(PYTHON) scripts/check_handoff_sdc.py --design slc_top --build $(TOP_B) --signoff build/signoff/slc_top_b \
	  --slice-views $(SLICE_B_VIEWS) --jobs $(NUM_CORES)

slc_top_b-signoff: slc_top_b-final
	signoff run signoff/slc_top_b.toml --out build/signoff/slc_top_b -j $(NUM_CORES) $(SIGNOFF_FLAGS)

revision_b: slc_slice_b-views slc_top_b-views

# The targets that the command does not measure, on revision B. The change
# comes after routing, so the placed databases, and with them the floorplan
# check, are revision A's.
# Each script is a target of its own, so that make -k checks_b runs them all
CHECKS_B = checks_b-tracks checks_b-vt checks_b-ir checks_b-clock checks_b-fourstate checks_b-scan checks_b-flat \
  slc_slice_b-handoff-check slc_top_b-handoff-check
.PHONY: checks_b $(CHECKS_B)
checks_b: $(CHECKS_B)
checks_b-tracks:
	$(PYTHON) scripts/check_floorplan.py --level slc_top --odb $(TOP_B)/final.odb --only tracks
checks_b-vt:
	$(PYTHON) scripts/count_vt.py $(SLICE_B)/final.v
	$(PYTHON) scripts/count_vt.py $(TOP_B)/final.v
checks_b-ir:
	$(PYTHON) scripts/check_ir_split.py --slice build/signoff/slc_slice_b/report.json --top build/signoff/slc_top_b/report.json
checks_b-clock:
	@mkdir -p $(SLICE_B)/report/clock
	for corner in slow typical fast; do \
	  ODB=$(SLICE_B)/final.odb SPEF=$(SLICE_B)/final.spef SDC=constraints/slc_slice.func.sdc CORNER=$$corner \
	    OUT=$(SLICE_B)/report/clock/$$corner.rpt openroad -no_init -exit scripts/clock_report.tcl \
	    > $(SLICE_B)/report/clock/$$corner.log 2>&1 || exit 1; \
	  tail -n 12 $(SLICE_B)/report/clock/$$corner.rpt | grep -E '^registers|^clock-pin'; \
	done
checks_b-fourstate:
	SLC_DESIGN=$(ECO)/design.json scripts/fourstate.sh
checks_b-scan:
	$(PYTHON) scripts/scan_shift.py --slice $(SLICE_B)/final.v --out build/scan/slc_slice_b --jobs $(NUM_CORES)
	$(PYTHON) scripts/scan_shift.py --slice $(SLICE_B)/final.v --top $(TOP_B)/final.v --out build/scan/slc_top_b --jobs $(NUM_CORES)
checks_b-flat:
	TOP_NETLIST=$(TOP_B)/final.v SLICE_NETLIST=$(SLICE_B)/final.v TOP_SPEF=$(TOP_B)/final.spef \
	  SLICE_SPEF=$(SLICE_B)/final.spef scripts/flat_timing.sh $(TOP_B)/flat $(FLAT_JOBS)
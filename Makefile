# Bakewell-SLC build: synthesis, floorplan and placement of each level
# A stage reruns when the content of one of its inputs changes (flow/common/stage.py).

export SLC_ROOT := $(abspath .)
export FLOW_HOME ?= /opt/orfs/flow
export NUM_CORES ?= 4
# Options of the four whole sign-off runs; a release run gives --release
# (nothing may be open), for instance make signoff SIGNOFF_FLAGS=--release
SIGNOFF_FLAGS ?=
export PYTHON_EXE ?= python3
PYTHON ?= $(PYTHON_EXE)
STAGE := $(PYTHON) flow/common/stage.py

# Cells kept out of the flow. The platform's list is replaced on the command
# line, because its config.mk overwrites DONT_USE_CELLS. Synthesis may not use
# scan flops (they are swapped in later) nor DFFHQx4, which has no scan twin.
export DONT_USE_SYNTH := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export DONT_USE_LAYOUT := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFL* DFFASRHQN*

# orfs.sh counts for a stage only by its own branch (--input-section).
FLOW_COMMON := flow/common/asap7.mk flow/common/stage.py flow/common/synth_stat.py
SYNTH_SCRIPTS := flow/scripts/synth.tcl
LAYOUT_SCRIPTS := flow/scripts/scan_swap.tcl flow/scripts/scan_stitch.tcl flow/scripts/post_place.tcl
CTS_SCRIPTS := flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl flow/scripts/clock_groups.tcl

.PHONY: all synth floorplan place route gds views signoff model clean
all: place

# slc_slice
SLICE := build/slc_slice
SLICE_CONFIG := flow/slc_slice/config.mk
SLICE_CTS_CONFIG := flow/slc_slice/cts.mk
SLICE_RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/slc_slice.json"))["files"]))' 2>/dev/null)
export SLC_SLICE_RTL = $(abspath $(SLICE_RTL))
SLICE_SDC := constraints/slc_slice.func.sdc constraints/slc_slice.shift.sdc flow/slc_slice/flow.sdc
SLICE_FLOORPLAN := scripts/floorplan_slice.py flow/slc_slice/pdn.tcl

.PHONY: slc_slice-synth slc_slice-floorplan slc_slice-place slc_slice-cts slc_slice-grt slc_slice-route \
  slc_slice-eco slc_slice-final slc_slice-views slc_slice-report slc_slice-report-final slc_slice-clock slc_slice-early slc_slice-signoff
synth: slc_slice-synth
floorplan: slc_slice-floorplan
place: slc_slice-place
route: slc_slice-route
gds: slc_slice-final
views: slc_slice-views

slc_slice-synth:
	@test -n "$(strip $(SLICE_RTL))" || { echo "slc_slice: no RTL list (designs/slc_slice.json or SLICE_RTL)"; exit 1; }
	SLC_RTL_FILES="$(SLICE_RTL)" $(STAGE) --name $@ --stamp $(SLICE)/synth.hash \
	  --output $(SLICE)/synth.odb --output $(SLICE)/synth.v \
	  $(addprefix --input ,$(SLICE_RTL) $(SLICE_CONFIG) $(SLICE_SDC) $(FLOW_COMMON) $(SYNTH_SCRIPTS)) \
	  --setting "dont_use=$(DONT_USE_SYNTH)" \
	  --input-section flow/common/orfs.sh:synth \
	  -- flow/common/orfs.sh slc_slice synth

slc_slice-floorplan: slc_slice-synth
	$(STAGE) --name $@ --stamp $(SLICE)/floorplan.hash \
	  --output $(SLICE)/floorplan.odb \
	  $(addprefix --input ,$(SLICE)/synth.odb $(SLICE)/synth_stat.json $(SLICE_CONFIG) $(SLICE_SDC) \
	    $(SLICE_FLOORPLAN) $(FLOW_COMMON) $(LAYOUT_SCRIPTS)) \
	  --setting "dont_use=$(DONT_USE_LAYOUT)" \
	  --input-section flow/common/orfs.sh:floorplan \
	  -- sh -c '$(PYTHON) scripts/floorplan_slice.py --out $(SLICE)/floorplan --synth-stat $(SLICE)/synth_stat.json && flow/common/orfs.sh slc_slice floorplan'

slc_slice-place: slc_slice-floorplan
	$(STAGE) --name $@ --stamp $(SLICE)/place.hash \
	  --output $(SLICE)/place.odb \
	  $(addprefix --input ,$(SLICE)/floorplan.odb $(SLICE)/floorplan/pins.tcl $(SLICE_CONFIG) $(SLICE_SDC) \
	    $(FLOW_COMMON) $(LAYOUT_SCRIPTS)) \
	  --setting "dont_use=$(DONT_USE_LAYOUT)" \
	  --input-section flow/common/orfs.sh:place \
	  -- flow/common/orfs.sh slc_slice place

slc_slice-cts: slc_slice-place
	$(STAGE) --name $@ --stamp $(SLICE)/cts.hash \
	  --output $(SLICE)/cts.odb \
	  $(addprefix --input ,$(SLICE)/place.odb $(SLICE)/place.sdc $(SLICE_CONFIG) $(SLICE_CTS_CONFIG) $(SLICE_SDC) \
	    $(FLOW_COMMON) $(CTS_SCRIPTS)) \
	  --setting "dont_use=$(DONT_USE_LAYOUT)" \
	  --input-section flow/common/orfs.sh:cts \
	  -- flow/common/orfs.sh slc_slice cts

slc_slice-grt: slc_slice-cts
	$(STAGE) --name $@ --stamp $(SLICE)/grt.hash \
	  --output $(SLICE)/grt.odb \
	  $(addprefix --input ,$(SLICE)/cts.odb $(SLICE)/cts.sdc $(SLICE_CONFIG) $(SLICE_CTS_CONFIG) $(FLOW_COMMON)) \
	  --setting "dont_use=$(DONT_USE_LAYOUT)" \
	  --input-section flow/common/orfs.sh:grt \
	  -- flow/common/orfs.sh slc_slice grt

slc_slice-route: slc_slice-grt
	$(STAGE) --name $@ --stamp $(SLICE)/route.hash \
	  --output $(SLICE)/route.odb \
	  $(addprefix --input ,$(SLICE)/grt.odb $(SLICE)/grt.sdc $(SLICE_CONFIG) $(SLICE_CTS_CONFIG) $(FLOW_COMMON) \
	    flow/scripts/v1_rule.tcl) \
	  --setting "dont_use=$(DONT_USE_LAYOUT)" \
	  --input-section flow/common/orfs.sh:route \
	  -- flow/common/orfs.sh slc_slice route

# Timing and slew repair on the routed slice, rerouting only what it changes
slc_slice-eco: slc_slice-route
	$(STAGE) --name $@ --stamp $(SLICE)/eco.hash \
	  --output $(SLICE)/eco.odb --output $(SLICE)/eco.sdc \
	  $(addprefix --input ,$(SLICE)/route.odb $(SLICE)/route.sdc $(SLICE)/route.guide $(SLICE_CONFIG) $(SLICE_CTS_CONFIG) \
	    $(FLOW_COMMON) flow/scripts/eco.tcl flow/scripts/slew_repeaters.tcl flow/scripts/v1_rule.tcl flow/scripts/v1_clear.tcl) \
	  --setting "dont_use=$(DONT_USE_LAYOUT)" \
	  --input-section flow/common/orfs.sh:eco \
	  -- flow/common/orfs.sh slc_slice eco

slc_slice-final: slc_slice-eco
	$(STAGE) --name $@ --stamp $(SLICE)/final.hash \
	  --output $(SLICE)/final.odb --output $(SLICE)/final.gds --output $(SLICE)/final.v \
	  $(addprefix --input ,$(SLICE)/eco.odb $(SLICE)/eco.sdc $(SLICE_CONFIG) $(FLOW_COMMON)) \
	  --setting "dont_use=$(DONT_USE_LAYOUT)" \
	  --input-section flow/common/orfs.sh:final \
	  -- env SLC_FINAL_FROM=eco flow/common/orfs.sh slc_slice final

# Hand-off views for slc_top, timed from an SDC without the port driver:
# write_timing_model would count the driving cell into every arc.
SLICE_VIEWS := $(SLICE)/views
# The edge that the top may deliver at a slice data input, in ps, which the
# views carry as each such pin's max_transition. At 236 ps the first of the
# slice's own cells behind its pins reaches its 320 ps limit.
SLICE_INPUT_SLEW_PS := 220
# The load beyond its own pin that a slice output may see, in fF, as the
# slice's SDC assumes (set_load); the views carry it as each output pin's
# max_capacitance. Some output buffers sit 130 um inside the slice, so a
# larger load at the top slows the edge at the far end past the Liberty limit.
SLICE_OUTPUT_LOAD_FF := 5
slc_slice-views: slc_slice-final
	@mkdir -p $(SLICE_VIEWS)
	sed '/^set_driving_cell/d' constraints/slc_slice.func.sdc > $(SLICE)/views.sdc
	SLC_VIEWS_SDC=$(abspath $(SLICE)/views.sdc) $(STAGE) --name $@ --stamp $(SLICE)/views.hash \
	  --setting "input_slew=$(SLICE_INPUT_SLEW_PS)" --setting "output_load=$(SLICE_OUTPUT_LOAD_FF)" \
	  $(addprefix --output ,$(addprefix $(SLICE_VIEWS)/slc_slice,.lef _slow.lib _fast.lib _typical.lib .gds .v)) \
	  $(addprefix --input ,$(SLICE)/final.odb $(SLICE)/final.spef $(SLICE)/final.gds $(SLICE)/final.v \
	    $(SLICE)/views.sdc $(SLICE_CONFIG) $(FLOW_COMMON) flow/scripts/write_views.tcl \
	    scripts/view_pin_limits.py) \
	  --input-section flow/common/orfs.sh:views \
	  -- sh -c 'flow/common/orfs.sh slc_slice views && \
	    $(PYTHON) scripts/view_pin_limits.py --limit $(SLICE_INPUT_SLEW_PS) --output-load $(SLICE_OUTPUT_LOAD_FF) $(addprefix $(SLICE_VIEWS)/slc_slice,_slow.lib _typical.lib _fast.lib)'

# Hand-off SDC of each mode and corner, in plain SDC with every port delay a
# number (scripts/write_handoff_sdc.tcl), so that it reads without the
# sign-off command's helper. The views stage empties views/ first, so the
# views targets run this last; on its own it takes the final database and
# views as they stand. $(call write_handoff,DESIGN,BUILD[,SLICE_VIEWS])
HANDOFF_CORNERS := slow typical fast
handoff_sdc = $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(2)/views/$(1).$(mode).$(corner).sdc))
write_handoff = sh -c 'mkdir -p $(2)/handoff && for mode in func shift; do for corner in $(HANDOFF_CORNERS); do \
  log=$(2)/handoff/write_$${mode}_$$corner.log; \
  DESIGN=$(1) BUILD=$(2) MODE=$$mode CORNER=$$corner OUT=$(2)/views/$(1).$$mode.$$corner.sdc $(if $(3),SLICE_VIEWS=$(3)) \
    openroad -no_init -threads 1 -exit scripts/write_handoff_sdc.tcl > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
  grep "^handoff " $$log; \
  done; done'

.PHONY: slc_slice-handoff slc_slice-handoff-check slc_slice-handoff-break
# The slice's hand-off SDC is a target of its own rather than the last step
# of its views, which the top's synthesis waits for: in release candidate
# run 1 the top waited 6.7 minutes for it.
slc_slice-handoff: slc_slice-views
	$(STAGE) --name $@ --stamp $(SLICE)/handoff.hash \
	  $(addprefix --output ,$(call handoff_sdc,slc_slice,$(SLICE))) \
	  $(addprefix --input ,$(SLICE)/final.odb $(SLICE)/final.spef constraints/slc_slice.func.sdc \
	    constraints/slc_slice.shift.sdc scripts/write_handoff_sdc.tcl /opt/signoff/sdc.tcl) \
	  -- $(call write_handoff,slc_slice,$(SLICE))

# The hand-off SDC read back in sta on the final netlist and extracted wires,
# against the sign-off run's worst slacks (scripts/check_handoff_sdc.py)
slc_slice-handoff-check:
	$(PYTHON) scripts/check_handoff_sdc.py --design slc_slice --build $(SLICE) --signoff build/signoff/slc_slice --jobs $(NUM_CORES)

# A copy with the port scan_en renamed must fail on the missing port
slc_slice-handoff-break:
	@mkdir -p $(SLICE)/handoff
	$(PYTHON) scripts/check_handoff_sdc.py --design slc_slice --build $(SLICE) --signoff build/signoff/slc_slice --break \
	  > $(SLICE)/handoff/break.log 2>&1; \
	  status=$$?; cat $(SLICE)/handoff/break.log; \
	  test $$status -eq 1 && grep -q "port 'scan_enable' not found" $(SLICE)/handoff/break.log

# Worst paths of a routed level for its run record, from its final database
# and its sign-off run's extracted wires (scripts/worst_paths.tcl):
# make worst-paths LEVEL=slc_slice RUN=slc_slice_route_10 COMMIT=99b340d
.PHONY: worst-paths
worst-paths:
	@test -n "$(LEVEL)" -a -n "$(RUN)" -a -n "$(COMMIT)" || { echo "worst-paths: give LEVEL, RUN and COMMIT"; exit 1; }
	@mkdir -p build/$(LEVEL)/report
	for corner in slow fast; do \
	  LEVEL=$(LEVEL) RUN=$(RUN) COMMIT=$(COMMIT) CORNER=$$corner OUT=runs/$(RUN)_worst_paths.txt \
	    openroad -no_init -threads 1 -exit scripts/worst_paths.tcl > build/$(LEVEL)/report/worst_paths_$$corner.log 2>&1 \
	    || { tail -n 20 build/$(LEVEL)/report/worst_paths_$$corner.log; exit 1; }; \
	done
	@echo "worst-paths: runs/$(RUN)_worst_paths.txt"

slc_slice-signoff: slc_slice-final
	signoff run signoff/slc_slice.toml --out build/signoff/slc_slice -j $(NUM_CORES) $(SIGNOFF_FLAGS)

# Timing, congestion and picture of the placed slice
slc_slice-report:
	$(STAGE) --name $@ --stamp $(SLICE)/report.hash \
	  --output $(SLICE)/report/place/timing.rpt \
	  $(addprefix --input ,$(SLICE)/place.odb $(SLICE_SDC) flow/common/report_place.tcl flow/common/report.sh flow/common/save_image.tcl scripts/count_vt.py) \
	  -- flow/common/report.sh slc_slice place

# Timing, clock tree and picture of the routed slice
slc_slice-report-final: slc_slice-final
	$(STAGE) --name $@ --stamp $(SLICE)/report_final.hash \
	  --output $(SLICE)/report/final/timing.rpt \
	  $(addprefix --input ,$(SLICE)/final.odb $(SLICE)/final.spef $(SLICE_SDC) flow/common/report_route.tcl \
	    flow/common/report.sh flow/common/save_image.tcl scripts/count_vt.py) \
	  -- flow/common/report.sh slc_slice final

# Clock tree of the routed slice at each corner, from its extracted wires
slc_slice-clock: slc_slice-final
	@mkdir -p $(SLICE)/report/clock
	for corner in slow typical fast; do \
	  ODB=$(SLICE)/final.odb SPEF=$(SLICE)/final.spef SDC=constraints/slc_slice.func.sdc CORNER=$$corner \
	    OUT=$(SLICE)/report/clock/$$corner.rpt openroad -no_init -exit scripts/clock_report.tcl \
	    > $(SLICE)/report/clock/$$corner.log 2>&1 || exit 1; \
	  tail -n 12 $(SLICE)/report/clock/$$corner.rpt | grep -E '^registers|^clock-pin'; \
	done

# Constraints and taps of the placed slice against the sign-off limits
slc_slice-early:
	signoff run signoff/slc_slice.toml --early $(SLICE)/place.odb --out $(SLICE)/signoff_early -j $(NUM_CORES)

# slc_top
include flow/slc_top/top.mk

# Revision B, the late no-promote change
include flow/eco/eco.mk

# Sign-off
# Both levels of both revisions from a clean checkout to GDS and the
# command's whole run, then the targets that the command does not measure.
# The top is built on the slice's views and revision B on revision A's
# databases, so they come first (make runs the list in order), and a top's
# run waits for its slice's, whose verdict it reads.
.PHONY: checks checks_b
# A level whose sign-off fails still lets the rest run, so that one pass lists
# every miss; the target fails at the end if any verdict is FAIL.
SIGNOFF_RUN = signoff-run-slc_slice signoff-run-slc_top signoff-run-slc_slice_b signoff-run-slc_top_b
SIGNOFF_NAMES = slc_slice slc_top slc_slice_b slc_top_b
signoff: slc_slice-views slc_slice-handoff slc_slice_b-handoff $(SIGNOFF_RUN) slc_top-views slc_top_b-views checks-run checks_b-run
	@status=0; \
	for run in checks checks_b; do \
	  test "$$(cat build/$$run.status 2>/dev/null)" = 0 || { echo "signoff: make $$run failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory manifest || { echo "signoff: make manifest failed"; status=1; }; \
	for level in $(SIGNOFF_NAMES); do \
	  test -f build/signoff/$$level/report.json || { echo "$$level: no sign-off report"; status=1; continue; }; \
	  grep -h '"verdict"' build/signoff/$$level/report.json | head -n 1 | sed "s/^/$$level: /"; \
	done; \
	if grep -l '"verdict": *"\(FAIL\|ERROR\)"' $(foreach level,$(SIGNOFF_NAMES),build/signoff/$(level)/report.json); then status=1; fi; \
	exit $$status

# Each revision's checks start once that revision's levels are signed off and
# their views written, so that revision A's run beside revision B's top
# stages. Each writes its status for the verdict above and runs every script
# even after a miss (make -k).
.PHONY: checks-run checks_b-run
checks-run: signoff-run-slc_slice signoff-run-slc_top slc_slice-handoff slc_top-views
	@rm -f build/checks.status
	$(MAKE) --no-print-directory -k -j1 checks; echo $$? > build/checks.status
checks_b-run: signoff-run-slc_slice_b signoff-run-slc_top_b slc_slice_b-handoff slc_top_b-views
	@rm -f build/checks_b.status
	$(MAKE) --no-print-directory -k -j1 checks_b; echo $$? > build/checks_b.status

# Hand-off manifest
# Each view of both levels and revisions with its MD5 sum and size
# (scripts/write_manifest.py). A view that is missing, empty or no copy of
# its level's final stage fails it. Sign-off writes it ahead of the
# verdicts, so that a release from a level that is not signed off still
# lists its views.
.PHONY: manifest
manifest:
	$(PYTHON) scripts/write_manifest.py --out build/manifest.tsv \
	  --level A slc_slice $(SLICE) --level A slc_top $(TOP) --level B slc_slice $(SLICE_B) --level B slc_top $(TOP_B)

.PHONY: $(SIGNOFF_RUN)
signoff-run-slc_slice: slc_slice-final
	-$(MAKE) --no-print-directory slc_slice-signoff
signoff-run-slc_top: slc_top-final signoff-run-slc_slice
	-$(MAKE) --no-print-directory slc_top-signoff
signoff-run-slc_slice_b: slc_slice_b-final eco-sources
	-$(MAKE) --no-print-directory slc_slice_b-signoff
signoff-run-slc_top_b: slc_top_b-final eco-sources signoff-run-slc_slice_b
	-$(MAKE) --no-print-directory slc_top_b-signoff

# Each script is a target of its own, so that make -k checks runs them all
# and lists every miss (make signoff does so).
CHECKS = checks-floorplan checks-tracks checks-tracks-break checks-vt checks-ir slc_slice-clock checks-fourstate scan-shift \
  slc_top-flat-timing slc_slice-handoff-check slc_top-handoff-check
.PHONY: $(CHECKS) checks-floorplan checks-tracks checks-tracks-break checks-vt checks-ir checks-fourstate
checks: $(CHECKS)
checks-floorplan:
	$(PYTHON) scripts/check_floorplan.py --level slc_slice --odb $(SLICE)/place.odb
	$(PYTHON) scripts/check_floorplan.py --level slc_top --odb $(TOP)/place.odb

# Reserved M7 tracks on the final top, and on a copy with a wire laid on one
checks-tracks:
	$(PYTHON) scripts/check_floorplan.py --level slc_top --odb $(TOP)/final.odb --only tracks
checks-tracks-break:
	@mkdir -p build/checks
	$(PYTHON) scripts/break_track.py $(TOP)/final.odb build/checks/track_break.odb
	$(PYTHON) scripts/check_floorplan.py --level slc_top --odb build/checks/track_break.odb --only tracks \
	  >build/checks/track_break.log 2>&1; status=$$?; cat build/checks/track_break.log; \
	  test $$status = 1 && grep -q '^FAIL tracks: nothing on M7 touches a reserved track' build/checks/track_break.log
checks-vt:
	$(PYTHON) scripts/count_vt.py $(SLICE)/final.v
	$(PYTHON) scripts/count_vt.py $(TOP)/final.v
checks-ir:
	$(PYTHON) scripts/check_ir_split.py
checks-fourstate:
	scripts/fourstate.sh

# Scan shift through every chain of both levels, on the final netlists unless
# told otherwise; a placed database (.odb) can stand in for either netlist
SCAN_SLICE ?= build/slc_slice/final.v
SCAN_TOP ?= build/slc_top/final.v

.PHONY: scan-shift scan-shift-break
scan-shift:
	$(PYTHON) scripts/scan_shift.py --slice $(SCAN_SLICE) --jobs $(NUM_CORES)
	$(PYTHON) scripts/scan_shift.py --slice $(SCAN_SLICE) --top $(SCAN_TOP) --jobs $(NUM_CORES)

# A copy of the slice with one SI moved must fail on that chain and pass the other
scan-shift-break:
	@mkdir -p build/scan
	$(PYTHON) scripts/scan_shift.py --slice $(SCAN_SLICE) --break si --jobs $(NUM_CORES) > build/scan/break-si.log 2>&1; \
	  status=$$?; cat build/scan/break-si.log; \
	  test $$status -eq 1 && grep -q '^chain 0 .* forked after ' build/scan/break-si.log && grep -q '^chain 1 .* PASS$$' build/scan/break-si.log

# Proofs behind the false path from the slice's rst_n to its gated outputs
.PHONY: reset-gate
reset-gate:
	$(PYTHON) formal/reset_gate/reset_gate.py --out build/reset_gate

model:
	$(MAKE) -C model/murphi

clean:
	rm -rf build/slc_slice build/slc_top

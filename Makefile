DESIGN := masbate_cfo
THREADS ?= 8
N_ENGINES ?=
BUILD_DIR ?= build/$(DESIGN)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.v)

LOG_DIR := $(BUILD_DIR)/logs
SDC_FILES := constraints/func.sdc constraints/shift.sdc constraints/common.sdc
# The stages before the timing repair read only the functional constraints, so a change to the shift
# constraints reruns the flow from the repair stage on.
FUNC_SDC_FILES := constraints/func.sdc constraints/common.sdc
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

# ABC keeps a cache of merged libraries in TMPDIR whose content depends on the order of the files.
# A cache of our own keeps one built from another order out of this flow.
export TMPDIR := $(abspath $(BUILD_DIR))/tmp
export TERM := xterm
export QT_QPA_PLATFORM := offscreen
# How the ECO stage routes after its repairs (flow/eco.tcl, ROUTE): guides, changed or full.
ECO_ROUTE ?= guides
export BUILD_DIR THREADS N_ENGINES RTL_FILES ECO_ROUTE

.PHONY: all synth synth-modules floorplan pdn place report stitch cts repair route eco final gds final-report bumps signoff eco-rehearsal check check-floorplan check-floorplan-fails ci-place ci-scan early clean FORCE

all: report check-floorplan

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
place: $(BUILD_DIR)/placed.odb
report: $(BUILD_DIR)/reports/summary.txt
stitch: $(BUILD_DIR)/scan.odb
cts: $(BUILD_DIR)/cts.odb
repair: $(BUILD_DIR)/repaired.odb
route: $(BUILD_DIR)/routed.odb
eco: $(BUILD_DIR)/eco.odb
final: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds

# STAMPS
# A stage reruns when the content of its inputs changes, not their dates: its stamp holds their hash
# and is rewritten only when that changes.
define stamp
	@mkdir -p $(@D) $(LOG_DIR) $(TMPDIR)
	@{ sha256sum $(1); echo "$(2)"; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

$(BUILD_DIR)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) flow/setup.tcl flow/synth.tcl,N_ENGINES=$(N_ENGINES))

$(BUILD_DIR)/floorplan.stamp: $(BUILD_DIR)/synth.v FORCE
	$(call stamp,$< flow/setup.tcl flow/floorplan.tcl flow/scan.tcl $(FUNC_SDC_FILES))

$(BUILD_DIR)/pdn.stamp: $(BUILD_DIR)/floorplan.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/pdn.tcl)

$(BUILD_DIR)/place.stamp: $(BUILD_DIR)/pdn.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/place.tcl $(FUNC_SDC_FILES))

$(BUILD_DIR)/report.stamp: $(BUILD_DIR)/placed.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/report.tcl $(FUNC_SDC_FILES))

$(BUILD_DIR)/stitch.stamp: $(BUILD_DIR)/placed.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/backend.tcl flow/stitch.tcl flow/spares.tcl flow/fanout_trees.tcl)

$(BUILD_DIR)/cts.stamp: $(BUILD_DIR)/scan.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/backend.tcl flow/cts.tcl flow/chain_order.tcl $(FUNC_SDC_FILES))

$(BUILD_DIR)/repair.stamp: $(BUILD_DIR)/cts.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/backend.tcl flow/repair.tcl $(SDC_FILES))

$(BUILD_DIR)/route.stamp: $(BUILD_DIR)/repaired.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/backend.tcl flow/route.tcl $(SDC_FILES))

$(BUILD_DIR)/eco.stamp: $(BUILD_DIR)/routed.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/backend.tcl flow/eco.tcl $(SDC_FILES),ECO_ROUTE=$(ECO_ROUTE))

$(BUILD_DIR)/final.stamp: $(BUILD_DIR)/eco.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/backend.tcl flow/finish.tcl)

$(BUILD_DIR)/gds.stamp: $(BUILD_DIR)/final.odb FORCE
	$(call stamp,$(BUILD_DIR)/final.def flow/gds.sh)

# STAGES
$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.stamp
	yosys -q -l $(LOG_DIR)/synth.log -c flow/synth.tcl

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.stamp
	$(OPENROAD) -log $(LOG_DIR)/floorplan.log flow/floorplan.tcl

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/pdn.stamp
	$(OPENROAD) -log $(LOG_DIR)/pdn.log flow/pdn.tcl

$(BUILD_DIR)/placed.odb: $(BUILD_DIR)/place.stamp
	$(OPENROAD) -log $(LOG_DIR)/place.log flow/place.tcl

$(BUILD_DIR)/reports/summary.txt: $(BUILD_DIR)/report.stamp
	$(OPENROAD) -log $(LOG_DIR)/report.log flow/report.tcl

$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/stitch.stamp
	$(OPENROAD) -log $(LOG_DIR)/stitch.log flow/stitch.tcl

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.stamp
	$(OPENROAD) -log $(LOG_DIR)/cts.log flow/cts.tcl

# One session for each mode and corner: setup and slew in func at SS, then hold in each.
REPAIR_STEPS := func_SS func_FF shift_FF shift_SS

$(BUILD_DIR)/repaired.odb: $(BUILD_DIR)/repair.stamp
	for step in $(REPAIR_STEPS); do \
		REPAIR_STEP=$$step $(OPENROAD) -log $(LOG_DIR)/repair_$$step.log flow/repair.tcl || exit 1; \
	done
	cat $(foreach step,$(REPAIR_STEPS),$(BUILD_DIR)/reports/repair_$(step).txt) > $(BUILD_DIR)/reports/repair.txt
	cat $(foreach step,$(REPAIR_STEPS),$(BUILD_DIR)/reports/hold_repair_$(step).txt) | sed '/^$$/d' \
		> $(BUILD_DIR)/reports/hold_cells_repair.txt

# One session for each mode and corner on the global routes, then the detailed route.
ROUTE_STEPS := design hold_func_FF hold_func_SS hold_shift_FF hold_shift_SS detail

$(BUILD_DIR)/routed.odb: $(BUILD_DIR)/route.stamp
	for step in $(ROUTE_STEPS); do \
		ROUTE_STEP=$$step $(OPENROAD) -log $(LOG_DIR)/route_$$step.log flow/route.tcl || exit 1; \
	done
	cat $(foreach step,$(filter-out detail,$(ROUTE_STEPS)),$(BUILD_DIR)/reports/route_$(step).txt) \
		> $(BUILD_DIR)/reports/route.txt
	cat $(foreach step,$(filter hold_%,$(ROUTE_STEPS)),$(BUILD_DIR)/reports/hold_route_$(step).txt) \
		| sed '/^$$/d' > $(BUILD_DIR)/reports/hold_cells_route.txt

# One session for each mode and corner on the extracted routed database, then a full detailed route.
ECO_STEPS := func_SS func_FF shift_SS shift_FF route

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco.stamp
	for step in $(ECO_STEPS); do \
		ECO_STEP=$$step $(OPENROAD) -log $(LOG_DIR)/eco_$$step.log flow/eco.tcl || exit 1; \
	done

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/final.stamp
	$(OPENROAD) -log $(LOG_DIR)/finish.log flow/finish.tcl

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/gds.stamp
	bash flow/gds.sh $(BUILD_DIR)

# VIEWS
# The hand-off views for chip integration, from the final database. The stamp hashes the final files
# themselves and names no rule of theirs, so this target never reruns an earlier stage: it stops if one
# is missing. The kit has one extraction rule set, so each corner's parasitics are the same extraction.
.PHONY: views
VIEW_DIR := $(BUILD_DIR)/views
VIEW_STEPS := lef sdc_func sdc_shift model_SS model_TT model_FF lib_SS lib_TT lib_FF
FINAL_FILES := $(addprefix $(BUILD_DIR)/,final.odb final.v final_power.v final.spef final.gds)

$(BUILD_DIR)/views.stamp: FORCE
	@for file in $(FINAL_FILES); do test -s $$file || { echo "no $$file: make final gds first"; exit 1; }; done
	$(call stamp,$(FINAL_FILES) flow/setup.tcl flow/views.tcl $(SDC_FILES))

$(VIEW_DIR)/$(DESIGN)_FF.spef: $(BUILD_DIR)/views.stamp
	@mkdir -p $(VIEW_DIR)
	for step in $(VIEW_STEPS); do \
		VIEWS_STEP=$$step $(OPENROAD) -log $(LOG_DIR)/views_$$step.log flow/views.tcl || exit 1; \
	done
	cp $(BUILD_DIR)/final.gds $(VIEW_DIR)/$(DESIGN).gds
	cp $(BUILD_DIR)/final.v $(VIEW_DIR)/$(DESIGN).v
	cp $(BUILD_DIR)/final_power.v $(VIEW_DIR)/$(DESIGN)_power.v
	for corner in SS TT FF; do cp $(BUILD_DIR)/final.spef $(VIEW_DIR)/$(DESIGN)_$$corner.spef; done

views: $(VIEW_DIR)/$(DESIGN)_FF.spef

# METAL-ONLY ECO
# The rehearsal splices a spare inverter pair into one net of each clock domain of the base's final
# database and routes only the changed nets, with every other wire held (Metal-only ECO, Steps).
# Like the views, its stamp hashes the base's final files and names no rule of theirs, so it never
# reruns a base stage.
ECO_BASE ?= $(BUILD_DIR)
ECO_DIR ?= build/$(DESIGN)_eco
ECO_BASE_FILES := $(addprefix $(ECO_BASE)/,final.odb final.def final.spef)
REHEARSAL_STEPS := func_SS func_FF shift_SS shift_FF edit
ECO_SESSION := BUILD_DIR=$(ECO_DIR) ECO_BASE=$(ECO_BASE) ECO_DIR=$(ECO_DIR)

$(ECO_DIR)/eco.stamp: FORCE
	@for file in $(ECO_BASE_FILES); do test -s $$file || { echo "no $$file: make final first"; exit 1; }; done
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	$(call stamp,$(ECO_BASE_FILES) flow/setup.tcl flow/backend.tcl flow/gds.sh $(wildcard eco/*.tcl eco/*.py))

$(ECO_DIR)/final.gds: $(ECO_DIR)/eco.stamp
	date +%s > $(ECO_DIR)/started
	for step in $(REHEARSAL_STEPS); do \
		ECO_STEP=$$step $(ECO_SESSION) $(OPENROAD) -log $(ECO_DIR)/logs/rehearsal_$$step.log eco/rehearsal.tcl || exit 1; \
	done
	openroad -python -no_splash -exit eco/hold_wires.py $(ECO_DIR)/patched.def $(ECO_DIR)/changed.txt \
		$(ECO_DIR)/scratch.def > $(ECO_DIR)/logs/hold_wires.log 2>&1 || { tail $(ECO_DIR)/logs/hold_wires.log; exit 1; }
	$(ECO_SESSION) $(OPENROAD) -log $(ECO_DIR)/logs/route.log eco/route.tcl
	python3 eco/splice.py $(ECO_DIR)/patched.def $(ECO_DIR)/routed_scratch.def $(ECO_DIR)/changed.txt $(ECO_DIR)/spliced.def
	$(ECO_SESSION) $(OPENROAD) -log $(ECO_DIR)/logs/finish.log eco/finish.tcl
	openroad -python -no_splash -exit eco/check_drc.py $(ECO_DIR) > $(ECO_DIR)/logs/check_drc.log 2>&1 \
		|| { tail $(ECO_DIR)/logs/check_drc.log; exit 1; }
	openroad -python -no_splash -exit eco/check_routes.py $(ECO_DIR)/final.def $(ECO_DIR)/changed.txt \
		$(ECO_DIR)/reports/check_routes.txt > $(ECO_DIR)/logs/check_routes.log 2>&1 \
		|| { tail $(ECO_DIR)/logs/check_routes.log; exit 1; }
	python3 eco/compare.py $(ECO_BASE)/final.def $(ECO_DIR)/final.def $(ECO_DIR)/touched.txt $(ECO_DIR)/reports/compare.txt
	bash flow/gds.sh $(ECO_DIR)
	{ cat $(ECO_DIR)/reports/compare.txt $(ECO_DIR)/reports/check_routes.txt $(ECO_DIR)/reports/check_drc.txt; \
		grep -h '^hold_wires:' $(ECO_DIR)/logs/hold_wires.log; \
		echo "run time $$(( $$(date +%s) - $$(cat $(ECO_DIR)/started) )) s"; } >> $(ECO_DIR)/reports/eco.txt
	cat $(ECO_DIR)/reports/eco.txt

eco-rehearsal: $(ECO_DIR)/final.gds

# SIGN-OFF
# Every result from the committed files to GDS and the hand-off views, then the sign-off command, the
# drop fed at the M9 supply pins beside the project's own checks, and the metal-only ECO rehearsal with
# its own sign-off.
# All of them run even when one fails, and the target fails if any did.
SIGNOFF_DIR ?= build/signoff/$(DESIGN)

final-report: $(BUILD_DIR)/final.odb
	for mode in func shift; do for corner in SS FF; do \
		MODE=$$mode CORNER=$$corner $(OPENROAD) -log $(LOG_DIR)/final_report_$${mode}_$$corner.log \
			flow/final_report.tcl || exit 1; \
	done; done
	cat $(BUILD_DIR)/reports/final_summary_*_SS.txt $(BUILD_DIR)/reports/final_summary_*_FF.txt \
		> $(BUILD_DIR)/reports/final_summary.txt

# The sign-off drop is fed at the chip's bumps, on the M8 and M9 straps of the final database.
bumps: $(BUILD_DIR)/final.odb
	$(OPENROAD) -log $(LOG_DIR)/bumps.log flow/bumps.tcl

signoff: $(BUILD_DIR)/final.gds final-report views
	@mkdir -p $(TMPDIR)
	@status=0; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --out $(SIGNOFF_DIR) || status=1; \
	mkdir -p $(LOG_DIR); \
	signoff run signoff/$(DESIGN).toml -D feed=straps --only ir -j 4 --out $(SIGNOFF_DIR)_straps \
		> $(LOG_DIR)/signoff_straps.log 2>&1 & straps=$$!; \
	THREADS=$(THREADS) bash tests/project_checks.sh || status=1; \
	wait $$straps || status=1; \
	cat $(LOG_DIR)/signoff_straps.log; \
	$(MAKE) eco-rehearsal || status=1; \
	mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports; \
	signoff run signoff/$(DESIGN).toml -D variant=eco -j $(THREADS) --out $(SIGNOFF_DIR)_eco \
		> $(ECO_DIR)/logs/signoff.log 2>&1 || status=1; \
	cat $(ECO_DIR)/logs/signoff.log; \
	tail -n 1 $(ECO_DIR)/logs/signoff.log >> $(ECO_DIR)/reports/eco.txt; \
	exit $$status

synth-modules: $(BUILD_DIR)/synth.stamp
	SYNTH_MODULES=1 yosys -q -l $(LOG_DIR)/synth_modules.log -c flow/synth.tcl

# CHECKS
check-floorplan: $(BUILD_DIR)/placed.odb
	$(OPENROAD) -log $(LOG_DIR)/check_floorplan.log flow/check_floorplan.tcl

# The check must fail on a placed database with one macro moved, one pin on the wrong side and one
# cell inside the keep-out.
check-floorplan-fails: $(BUILD_DIR)/placed.odb
	$(OPENROAD) -log $(LOG_DIR)/spoil_floorplan.log flow/spoil_floorplan.tcl
	! CHECK_DB=$(BUILD_DIR)/spoiled.odb CHECK_REPORT=$(BUILD_DIR)/reports/check_floorplan_spoiled.txt \
		$(OPENROAD) -log $(LOG_DIR)/check_floorplan_spoiled.log flow/check_floorplan.tcl

# The same check on the globally placed database that CI builds.
check-floorplan-fails-global: $(BUILD_DIR)/global.odb
	SPOIL_DB=$(BUILD_DIR)/global.odb $(OPENROAD) -log $(LOG_DIR)/spoil_floorplan.log flow/spoil_floorplan.tcl
	! CHECK_DB=$(BUILD_DIR)/spoiled.odb CHECK_REPORT=$(BUILD_DIR)/reports/check_floorplan_spoiled.txt \
		$(OPENROAD) -log $(LOG_DIR)/check_floorplan_spoiled.log flow/check_floorplan.tcl

# TESTS
check:
	@mkdir -p $(TMPDIR)
	THREADS=$(THREADS) bash tests/check.sh

# CI: the flow through global placement, then the constraint, macro, supply and floorplan checks.
$(BUILD_DIR)/global.odb: $(BUILD_DIR)/place.stamp
	GLOBAL_ONLY=1 $(OPENROAD) -log $(LOG_DIR)/global.log flow/place.tcl

ci-place: $(BUILD_DIR)/global.odb
	CHECK_DB=$(BUILD_DIR)/global.odb CHECK_REPORT=$(BUILD_DIR)/reports/check_floorplan_global.txt \
		$(OPENROAD) -log $(LOG_DIR)/check_floorplan_global.log flow/check_floorplan.tcl
	MODE=func $(OPENROAD) -log $(LOG_DIR)/ci_func.log flow/ci_checks.tcl
	MODE=shift $(OPENROAD) -log $(LOG_DIR)/ci_shift.log flow/ci_checks.tcl

# CI: chains stitched on the globally placed database, and flushed in simulation.
$(BUILD_DIR)/global_stitch.stamp: $(BUILD_DIR)/global.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/backend.tcl flow/stitch.tcl flow/spares.tcl flow/fanout_trees.tcl)

$(BUILD_DIR)/global_scan.odb: $(BUILD_DIR)/global_stitch.stamp
	STITCH_INPUT=global STITCH_OUTPUT=global_scan $(OPENROAD) -log $(LOG_DIR)/global_stitch.log flow/stitch.tcl

ci-scan: $(BUILD_DIR)/global_scan.odb
	THREADS=$(THREADS) bash tests/run_scan_shift.sh $(BUILD_DIR)/global_scan.v $(BUILD_DIR)/reports/scan_chains.txt

# Sign-off's own early judgement of the constraints and taps on the same database.
early: $(BUILD_DIR)/global_scan.odb
	signoff run signoff/$(DESIGN).toml --early $< --out $(BUILD_DIR)/signoff_early -j $(THREADS)


clean:
	rm -rf $(BUILD_DIR)

include tools/tools.mk
include tools/sim.mk

SHELL := bash

# The layout settings of a grade are named on its own recipes' command lines, so that no earlier
# release reads them from the caller's environment.
unexport LAYOUT_SETTINGS
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
TOP := bop_engine
CONFIG := signoff/$(TOP).toml
SDC := constraints/$(TOP).sdc
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# LIBRARIES
# Slow-corner views, unpacked under build/ for the tools that read no gzip. Synthesis
# maps to RVT and LVT only, which keeps the SLVT share at zero until timing asks for it.
PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIB_DIR := build/lib
SYNTH_VT := RVT LVT
cell_libs = $(foreach vt,$(1),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIB_NAMES := fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64
CELL_LIBS := $(call cell_libs,$(SYNTH_VT))
# Repair after placement may use any threshold voltage.
LAYOUT_CELL_LIBS := $(call cell_libs,RVT LVT SLVT)
MACRO_LIBS := $(MACRO_LIB_NAMES:%=$(LIB_DIR)/%.lib)

# A stamp holds the hashes of its inputs and is rewritten only when one of them changes,
# so a stage runs again on new content and not on a new date. Each make writes its own
# temporary file, so that two makes in one build folder do not take each other's.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv $@.new.$$$$ $@; echo "inputs of $(@D) changed"; fi
endef

.PHONY: all model formal synth floorplan place cts route eco final views picture equiv equiv-synth equiv-place early check bench ci signoff clean print-tools FORCE
all: synth

$(LIB_DIR)/%.lib:
	@mkdir -p $(@D)
	@if [ -f $(PLATFORM_LIB)/$*.lib.gz ]; then gunzip -c $(PLATFORM_LIB)/$*.lib.gz > $@.tmp; \
	 else cp $(PLATFORM_LIB)/$*.lib $@.tmp; fi
	@mv $@.tmp $@

# SYNTHESIS
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/inputs.sha256: FORCE $(CELL_LIBS) $(MACRO_LIBS)
	$(call stamp,design.json $(RTL_FILES) $(SDC) $(SYNTH_SCRIPT) tools/tools.mk $(CELL_LIBS) $(MACRO_LIBS),$(SYNTH_VERSION) $(THREADS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256 $(CELL_LIBS) $(MACRO_LIBS)
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_SDC=$(SDC) THREADS=$(THREADS) \
	SYNTH_CELL_LIBS="$(CELL_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" RTL_FILES="$(RTL_FILES)" \
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }

$(SYNTH_DIR)/units.txt: $(SYNTH_NETLIST) scripts/cell_report.py
	$(PYTHON) scripts/cell_report.py --netlist $< --libs $(CELL_LIBS) $(MACRO_LIBS) --max-slvt-pct 25 --out $@

synth: $(SYNTH_DIR)/units.txt

# FLOORPLAN AND PLACEMENT
FLOORPLAN_DIR := build/floorplan
PLACE_DIR := build/place
FLOORPLAN_DB := $(FLOORPLAN_DIR)/$(TOP)_pdn.odb
PLACE_DEF := $(PLACE_DIR)/$(TOP).def
PLACE_NETLIST := $(PLACE_DIR)/$(TOP).v
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/macros.py flow/pins.tcl flow/scan_swap.tcl flow/pdn.tcl flow/bumps.tcl

$(FLOORPLAN_DIR)/inputs.sha256: FORCE $(SYNTH_NETLIST)
	$(call stamp,$(SYNTH_NETLIST) $(SDC) $(FLOORPLAN_SCRIPTS),$(PNR_VERSION) $(THREADS))

$(FLOORPLAN_DB): $(FLOORPLAN_DIR)/inputs.sha256 $(SYNTH_NETLIST)
	THREADS=$(THREADS) PYTHON=$(PYTHON) $(PNR_RUN) -log $(FLOORPLAN_DIR)/floorplan.log flow/floorplan.tcl
	THREADS=$(THREADS) PYTHON=$(PYTHON) $(PNR_RUN) -log $(FLOORPLAN_DIR)/scan_swap.log flow/scan_swap.tcl
	THREADS=$(THREADS) PYTHON=$(PYTHON) $(PNR_RUN) -log $(FLOORPLAN_DIR)/pdn.log flow/pdn.tcl

floorplan: $(FLOORPLAN_DB)

$(PLACE_DIR)/inputs.sha256: FORCE $(FLOORPLAN_DB)
	$(call stamp,$(FLOORPLAN_DB) $(SDC) flow/place.tcl flow/domains.tcl flow/scan_stitch.tcl,$(PNR_VERSION) $(THREADS))

$(PLACE_DEF): $(PLACE_DIR)/inputs.sha256 $(FLOORPLAN_DB)
	THREADS=$(THREADS) PYTHON=$(PYTHON) $(PNR_RUN) -log $(PLACE_DIR)/place.log flow/place.tcl

place: $(PLACE_DEF)

# CLOCK TREE, ROUTING AND LAYOUT
CTS_DIR := build/cts
ROUTE_DIR := build/route
FINAL_DIR := build/final
CTS_DEF := $(CTS_DIR)/$(TOP).def
ROUTE_DB := $(ROUTE_DIR)/$(TOP)_filled.odb
ECO_DIR := build/eco
FINAL_DEF := $(FINAL_DIR)/$(TOP).def
FINAL_GDS := $(FINAL_DIR)/$(TOP).gds
FINAL_NETLIST := $(FINAL_DIR)/$(TOP).v
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

$(CTS_DIR)/inputs.sha256: FORCE $(PLACE_DEF)
	$(call stamp,$(PLACE_DIR)/$(TOP).odb $(SDC) flow/cts.tcl flow/domains.tcl flow/clock_report.tcl,$(PNR_VERSION) $(THREADS))

$(CTS_DEF): $(CTS_DIR)/inputs.sha256 $(PLACE_DEF)
	THREADS=$(THREADS) $(PNR_RUN) -log $(CTS_DIR)/cts.log flow/cts.tcl

cts: $(CTS_DEF)

$(ROUTE_DIR)/inputs.sha256: FORCE $(CTS_DEF)
	$(call stamp,$(CTS_DIR)/$(TOP).odb $(SDC) flow/route.tcl flow/domains.tcl flow/clock_report.tcl,$(PNR_VERSION) $(THREADS))

$(ROUTE_DB): $(ROUTE_DIR)/inputs.sha256 $(CTS_DEF)
	THREADS=$(THREADS) $(PNR_RUN) -log $(ROUTE_DIR)/route.log flow/route.tcl

# The hold ECO on the routed database writes the final layout, also when it has nothing to mend.
$(ECO_DIR)/inputs.sha256: FORCE $(ROUTE_DB)
	$(call stamp,$(ROUTE_DB) $(SDC) flow/eco.tcl flow/domains.tcl flow/clock_report.tcl,$(PNR_VERSION) $(THREADS))

$(FINAL_DEF): $(ECO_DIR)/inputs.sha256 $(ROUTE_DB)
	@mkdir -p $(FINAL_DIR)
	THREADS=$(THREADS) $(PNR_RUN) -log $(ECO_DIR)/eco.log flow/eco.tcl

route: $(ROUTE_DB)
eco: $(FINAL_DEF)

$(FINAL_DIR)/inputs.sha256: FORCE $(FINAL_DEF)
	$(call stamp,$(FINAL_DEF) flow/gds.py flow/picture.tcl,$(LAYOUT_PYTHON))

$(FINAL_GDS): $(FINAL_DIR)/inputs.sha256 $(FINAL_DEF)
	$(LAYOUT_PYTHON) flow/gds.py --def $(FINAL_DEF) --out $@ > $(FINAL_DIR)/gds.log 2>&1 || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }
	LAYOUT_DEF=$(FINAL_DEF) LAYOUT_IMAGE=$(FINAL_DIR)/$(TOP).png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1 || { tail -20 $(FINAL_DIR)/picture.log; exit 1; }

final: $(FINAL_GDS)

# HAND-OFF VIEWS
# Everything that the chip team takes, in VIEW_DIR: the GDS, the final netlist and its power and
# ground twin, the UPF of that netlist and the RTL's, the abstract, each corner's timing view and
# SPEF (one corner a session), the SDC of both modes, and the static drop of both rails at the
# workload's power, as maps and as each pin's voltage. The defaults write release 1.0 from the
# flow's own layout. An ECO layout is given by its folder, view folder and sign-off configuration.
VIEW_LAYOUT := $(FINAL_DIR)
VIEW_DIR := build/views
VIEW_CONFIG := $(CONFIG)
VIEW_CORNERS := SS TT FF
VIEW_DROP := $(VIEW_DIR)/drop
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib $(TOP)_shift_$(corner).lib)
VIEW_ENV = VIEW_LAYOUT=$(VIEW_LAYOUT) VIEW_DIR=$(VIEW_DIR) SDC_FILE=$(SDC) THREADS=$(THREADS)

$(VIEW_DIR)/inputs.sha256: FORCE $(VIEW_LAYOUT)/$(TOP).gds
	$(call stamp,$(VIEW_LAYOUT)/$(TOP).odb $(VIEW_LAYOUT)/$(TOP).gds $(VIEW_LAYOUT)/$(TOP).v $(VIEW_LAYOUT)/$(TOP).def \
	    upf/$(TOP).upf $(SDC) flow/views.tcl scripts/supply_views.py scripts/supply_data.py scripts/upf_commands.tcl \
	    scripts/ir_maps.py $(VIEW_CONFIG),$(PNR_VERSION))

$(VIEW_DIR)/$(TOP).lef: $(VIEW_DIR)/inputs.sha256 $(VIEW_LAYOUT)/$(TOP).gds
	for corner in $(VIEW_CORNERS); do \
	    VIEW_CORNER=$$corner $(VIEW_ENV) $(PNR_RUN) -log $(VIEW_DIR)/views_$$corner.log flow/views.tcl || exit 1; \
	done
	for corner in $(VIEW_CORNERS); do \
	    VIEW_CORNER=$$corner VIEW_MODE=shift $(VIEW_ENV) $(PNR_RUN) -log $(VIEW_DIR)/views_shift_$$corner.log \
	        flow/views.tcl || exit 1; \
	done
	cp $(VIEW_LAYOUT)/$(TOP).gds $(VIEW_LAYOUT)/$(TOP).v $(VIEW_LAYOUT)/$(TOP).def $(VIEW_DIR)/
	cp upf/$(TOP).upf $(VIEW_DIR)/$(TOP)_rtl.upf
	$(PYTHON) scripts/supply_views.py --layout $(VIEW_LAYOUT) --views $(VIEW_DIR) --upf upf/$(TOP).upf \
	    --platform $(FLOW_HOME)/platforms/asap7 --libs $(VIEW_LIBS)
	$(SIGNOFF) run $(VIEW_CONFIG) --only power,ir --out $(VIEW_DIR)/drop_run > $(VIEW_DIR)/drop_run.log 2>&1 \
	    || { tail -20 $(VIEW_DIR)/drop_run.log; exit 1; }
	grep -q '^PASS  ir' $(VIEW_DIR)/drop_run.log
	mkdir -p $(VIEW_DROP)
	cp $(VIEW_DIR)/drop_run/ir/VDD_SW.voltage.csv $(VIEW_DIR)/drop_run/ir/VDD_AO.voltage.csv $(VIEW_DROP)/
	$(PYTHON) scripts/ir_maps.py --ir $(VIEW_DROP) --def $(VIEW_LAYOUT)/$(TOP).def --limit-pct $(IR_LIMIT_PCT) \
	    --images $(VIEW_DROP) --out $(VIEW_DROP)/drop.txt

views: $(VIEW_DIR)/$(TOP).lef

# VIEW CHECKS
# The hand-off views against flat timing and against the DEF and netlist of the layout that they
# were written from. Both scripts run even after one fails.
VIEW_CHECK_DIR := $(patsubst %/views,%/view_checks,$(VIEW_DIR))
VIEW_TOLERANCE_PS := 5

.PHONY: check-views
check-views: $(VIEW_DIR)/$(TOP).lef
	@status=0; \
	$(PYTHON) scripts/check_views.py --layout $(VIEW_LAYOUT) --views $(VIEW_DIR) --sdc $(SDC) \
	    --platform $(FLOW_HOME)/platforms/asap7 --pnr-command "$(PNR_RUN)" --corners $(VIEW_CORNERS) --modes func shift \
	    --tolerance-ps $(VIEW_TOLERANCE_PS) --out $(VIEW_CHECK_DIR) || status=1; \
	$(PYTHON) scripts/check_supply_views.py --layout $(VIEW_LAYOUT) --views $(VIEW_DIR) \
	    --platform $(FLOW_HOME)/platforms/asap7 --config $(VIEW_CONFIG) --out $(VIEW_CHECK_DIR) || status=1; \
	exit $$status

# The small pictures in doc/images are committed with the README: the layout as drawn, and the
# placed cells coloured by unit.
picture: $(FINAL_GDS)
	@mkdir -p doc/images
	$(PYTHON) scripts/unit_picture.py --def $(FINAL_DEF) --out doc/images/bop_engine_units.png
	LAYOUT_DEF=$(FINAL_DEF) LAYOUT_IMAGE=doc/images/bop_engine_layout.png LAYOUT_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(FINAL_DIR)/picture_small.log 2>&1 || { tail -20 $(FINAL_DIR)/picture_small.log; exit 1; }

# EQUIVALENCE
EQUIV_DIR := build/equiv
EQUIV_ARGS = --top $(TOP) --rtl $(RTL_FILES) --libs $(LAYOUT_CELL_LIBS) --macro-libs $(MACRO_LIBS) \
	--stages $(SYNTH_DIR)/stages --threads $(THREADS)

$(EQUIV_DIR)/synth/pass: $(SYNTH_NETLIST) $(LAYOUT_CELL_LIBS)
	$(EQUIV_PREPARE) $(EQUIV_ARGS) --netlist $< --dir $(@D)
	cd $$(realpath $(@D)) && $(EQUIV_RUN) job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }
	touch $@

$(EQUIV_DIR)/place/pass: $(PLACE_DEF) $(LAYOUT_CELL_LIBS)
	$(EQUIV_PREPARE) $(EQUIV_ARGS) --netlist $(PLACE_NETLIST) --dir $(@D)
	cd $$(realpath $(@D)) && $(EQUIV_RUN) job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }
	touch $@

equiv-synth: $(EQUIV_DIR)/synth/pass
equiv-place: $(EQUIV_DIR)/place/pass
equiv: equiv-synth equiv-place

# SIGN-OFF
early: $(PLACE_DEF)
	$(SIGNOFF) run $(CONFIG) --early $(PLACE_DEF) --out build/signoff/early | tee build/early.log
	grep -q '^SIGNOFF PARTIAL' build/early.log

check: $(PLACE_DEF) $(LAYOUT_CELL_LIBS) $(MACRO_LIBS)
	$(PYTHON) scripts/cell_report.py --netlist $(PLACE_NETLIST) --libs $(LAYOUT_CELL_LIBS) $(MACRO_LIBS) \
	    --max-slvt-pct 25 --out $(PLACE_DIR)/units.txt
	$(PYTHON) scripts/check_floorplan.py

bench:
	@mkdir -p build
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench | tee build/bench.log
	grep -q '^SIGNOFF PARTIAL' build/bench.log

model:
	$(PYTHON) -m pytest -q tests/model

# FORMAL
# The proof of mutant draw 15 must pass. The runs without the reset and with stage1
# inverted must each end with a counterexample, which shows that the miter can fail.
FORMAL_DIR := build/formal/mutant_toggle_sync
FORMAL_SBY := formal/mutant_toggle_sync/toggle_sync.sby
formal_run = sby -f -j 1 -d $(FORMAL_DIR)/$(1) $(FORMAL_SBY) $(1) > $(FORMAL_DIR)/$(1).log 2>&1

formal:
	@mkdir -p $(FORMAL_DIR)
	$(PYTHON) formal/mutant_toggle_sync/make_mutant.py --stage stage2 --out $(FORMAL_DIR)/stage2.sv
	$(PYTHON) formal/mutant_toggle_sync/make_mutant.py --stage stage1 --out $(FORMAL_DIR)/stage1.sv
	$(call formal_run,proof) || { tail -20 $(FORMAL_DIR)/proof.log; exit 1; }
	grep -q '^PASS' $(FORMAL_DIR)/proof/status
	grep 'DONE' $(FORMAL_DIR)/proof.log
	for task in no_reset stage1; do \
	    status=0; $(call formal_run,$$task) || status=$$?; \
	    if [ $$status -ne 2 ] || ! grep -q '^FAIL' $(FORMAL_DIR)/$$task/status \
	        || [ ! -f $(FORMAL_DIR)/$$task/engine_0/trace.vcd ]; then \
	        tail -20 $(FORMAL_DIR)/$$task.log; echo "$$task: no counterexample (sby returned $$status)"; exit 1; \
	    fi; \
	    grep 'failed assertion' $(FORMAL_DIR)/$$task.log; \
	done

# FINAL NETLIST CHECKS
# The checks read the routed layout as it stands and never rebuild it. Each runs even
# after one fails, and the last line counts them.
CHECK_DIR := build/final_checks
CHECK_DEF := $(FINAL_DEF)
CHECK_NETLIST := $(FINAL_NETLIST)
# The simulations run at the bench's default core clock unless a grade sets its own.
CHECK_CLOCK :=
SCAN_CHAINS := $(PLACE_DIR)/scan_chains.txt
CELL_MODELS := $(CHECK_DIR)/cells.v tb/models/sram_models.sv rtl/macros/fakeregfile_64x64.v
SIM_SITES := $(CHECK_DIR)/sites.svh
FINAL_BENCH := tests/final/final_tb.sv
SIGNOFF_OUT := build/signoff
IR_IMAGES := doc/images
FINAL_SIM = SIM_RUN="$(SIM_RUN)" SIM_MODELS=$(SIM_MODELS) $(PYTHON) scripts/final_sim.py \
	--netlist $(CHECK_NETLIST) --sites $(SIM_SITES) --bench $(FINAL_BENCH)
IR_LIMIT_PCT := 2.4
FINAL_CHECKS := check-scan check-reset check-railoff check-restore check-domains check-bist check-power check-ir check-vt

.PHONY: check-final $(FINAL_CHECKS)

$(CHECK_DIR)/cells.v: scripts/sim_cells.py
	$(PYTHON) scripts/sim_cells.py --models $(SIM_CELL_SOURCE) --out $@

$(SIM_SITES): $(CHECK_NETLIST) $(SCAN_CHAINS) $(CHECK_DIR)/cells.v scripts/sim_sites.py scripts/layout_db.py
	$(PYTHON) scripts/sim_sites.py --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) --chains $(SCAN_CHAINS) \
	    --models $(CELL_MODELS) --out $@

check-scan: $(SIM_SITES)
	$(FINAL_SIM) --check scan --out $(CHECK_DIR)/scan clk_ns=10 reg_clk_ns=10 reg_phase_ns=0 limit_ns=100000

check-reset: $(SIM_SITES)
	$(FINAL_SIM) --check reset --out $(CHECK_DIR)/reset $(CHECK_CLOCK)

check-railoff: $(SIM_SITES)
	$(FINAL_SIM) --check railoff --out $(CHECK_DIR)/railoff $(CHECK_CLOCK)

check-restore: $(SIM_SITES)
	$(FINAL_SIM) --check restore --out $(CHECK_DIR)/restore cases=frame_1001,table_at_100 $(CHECK_CLOCK)

# Every macro at LANES = 5, as the netlist names it. The BIST run must write and read each
# word of each one at its own pins.
BIST_MACROS := u_core.u_ingress.g_ram[0].u_ram.g_256x128.u_ram u_core.u_ingress.g_ram[1].u_ram.g_256x128.u_ram \
	u_core.u_ingress.g_ram[2].u_ram.g_256x128.u_ram u_core.u_ingress.g_ram[3].u_ram.g_256x128.u_ram \
	u_core.u_parse.u_lit_ram.g_256x32.u_ram \
	u_core.u_parse.u_window.u_macro[0].g_64x64.u_ram u_core.u_parse.u_window.u_macro[1].g_64x64.u_ram \
	u_core.u_parse.u_window.u_macro[2].g_64x64.u_ram u_core.u_parse.u_window.u_macro[3].g_64x64.u_ram \
	u_core.u_parse.u_window.u_macro[4].g_64x64.u_ram \
	u_core.u_trace.g_ram[0].u_ram.g_256x64.u_ram u_core.u_trace.g_ram[1].u_ram.g_256x64.u_ram

check-bist: $(SIM_SITES)
	$(FINAL_SIM) --check bist --macros $(patsubst %,'%',$(BIST_MACROS)) --out $(CHECK_DIR)/bist $(CHECK_CLOCK)

check-domains: $(CHECK_DIR)/cells.v
	$(PYTHON) scripts/check_domains.py --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) --upf upf/$(TOP).upf \
	    --models $(CELL_MODELS) --out $(CHECK_DIR)/domains.txt

check-power: $(SIM_SITES)
	$(SIGNOFF) run $(CONFIG) --only power --out $(SIGNOFF_OUT)/power_full | tee $(CHECK_DIR)/power_full.log
	grep -q '^PASS  power' $(CHECK_DIR)/power_full.log
	$(FINAL_SIM) --check idle --out $(CHECK_DIR)/idle vcd=$(CHECK_DIR)/idle/idle.vcd $(CHECK_CLOCK)
	FLOW_HOME=$(FLOW_HOME) POWER_DEF=$(CHECK_DEF) POWER_SPEF=$(SIGNOFF_OUT)/power_full/parasitics/TT.spef \
	POWER_SDC=$(SDC) POWER_SCOPE=final_tb/dut POWER_VCD=$(CHECK_DIR)/idle/idle.vcd \
	    openroad -no_init -no_splash -exit -threads $(THREADS) scripts/idle_power.tcl > $(CHECK_DIR)/idle/power.log 2>&1 \
	    || { tail -20 $(CHECK_DIR)/idle/power.log; exit 1; }
	$(PYTHON) scripts/check_idle_power.py --full $(SIGNOFF_OUT)/power_full/report.json \
	    --idle $(CHECK_DIR)/idle/power.log --limit-pct 15 --out $(CHECK_DIR)/idle_power.txt

check-ir:
	$(SIGNOFF) run $(CONFIG) --only power,ir --out $(SIGNOFF_OUT)/ir | tee $(CHECK_DIR)/ir.log
	$(PYTHON) scripts/ir_maps.py --ir $(SIGNOFF_OUT)/ir/ir --def $(CHECK_DEF) --limit-pct $(IR_LIMIT_PCT) \
	    --images $(IR_IMAGES) --out $(CHECK_DIR)/ir.txt

check-vt:
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) scripts/check_vt.py $(CHECK_DEF) --max-slvt-pct 25 | tee $(CHECK_DIR)/vt.txt

check-final:
	@passed=0; failed=0; \
	for check in $(FINAL_CHECKS); do \
	    echo "== $$check"; \
	    if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); echo "PASS $$check"; \
	    else failed=$$((failed + 1)); echo "FAIL $$check"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0


# RELEASE 1.1: THE BAD_INDEX ECO
# The 1.0 sources and scripts stay as they are. The change is a patch that is applied to a
# copy of the sources under build/bad_index/src, whose design description names the copy.
# The copy is synthesized as 1.0 was, and the ECO stage brings the changed registers' cones
# into the routed 1.0 layout.
ECO_BUILD := build/bad_index
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCH := eco/bad_index.patch
ECO_CONFIG := signoff/$(TOP)_bad_index.toml
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_SOURCES := design.json $(shell git ls-files rtl tb tests 2>/dev/null)
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_PLAN_DIR := $(ECO_BUILD)/plan
ECO_FINAL_DIR := $(ECO_BUILD)/final
ECO_FINAL_DEF := $(ECO_FINAL_DIR)/$(TOP).def
ECO_FINAL_GDS := $(ECO_FINAL_DIR)/$(TOP).gds

$(ECO_BUILD)/src.sha256: FORCE
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCH) scripts/eco_design.py,)

$(ECO_DESIGN): $(ECO_BUILD)/src.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_SOURCES) $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	$(PYTHON) scripts/eco_design.py --design $(ECO_SRC)/design.json --root $(ECO_SRC) --out $@

ECO_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))' 2>/dev/null)

$(ECO_SYNTH_DIR)/inputs.sha256: FORCE $(ECO_DESIGN) $(CELL_LIBS) $(MACRO_LIBS)
	$(call stamp,$(ECO_DESIGN) $(ECO_RTL_FILES) $(SDC) $(SYNTH_SCRIPT) tools/tools.mk $(CELL_LIBS) $(MACRO_LIBS),$(SYNTH_VERSION) $(THREADS))

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	SYNTH_OUT=$(ECO_SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_SDC=$(SDC) THREADS=$(THREADS) \
	SYNTH_CELL_LIBS="$(CELL_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" RTL_FILES="$(ECO_RTL_FILES)" \
	$(SYNTH_RUN) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(ECO_SYNTH_DIR)/synth.log; exit 1; }

# The plan compares both syntheses cone by cone and writes the edits and the new chains.
$(ECO_PLAN_DIR)/edits.tcl: $(ECO_SYNTH_NETLIST) $(SYNTH_NETLIST) $(FINAL_DEF) flow/eco_cones.py scripts/layout_db.py \
	    $(LAYOUT_CELL_LIBS) $(MACRO_LIBS)
	@mkdir -p $(@D)
	$(PYTHON) flow/eco_cones.py --new $(ECO_SYNTH_NETLIST) --old $(SYNTH_NETLIST) --layout $(FINAL_NETLIST) \
	    --def $(FINAL_DEF) --chains $(SCAN_CHAINS) --libs $(LAYOUT_CELL_LIBS) $(MACRO_LIBS) \
	    --tcl $@.tmp --chains-out $(@D)/scan_chains.txt --report $(@D)/plan.txt > $(@D)/plan.log
	mv $@.tmp $@

$(ECO_BUILD)/layout.sha256: FORCE $(ECO_PLAN_DIR)/edits.tcl
	$(call stamp,$(FINAL_DIR)/$(TOP).odb $(ECO_PLAN_DIR)/edits.tcl $(SDC) flow/functional_eco.tcl flow/domains.tcl \
	    flow/clock_report.tcl,$(PNR_VERSION) $(THREADS))

$(ECO_FINAL_DEF): $(ECO_BUILD)/layout.sha256
	@mkdir -p $(ECO_FINAL_DIR)
	ECO_START=$(FINAL_DIR)/$(TOP).odb ECO_EDITS=$(ECO_PLAN_DIR)/edits.tcl ECO_OUT=$(ECO_FINAL_DIR) \
	THREADS=$(THREADS) $(PNR_RUN) -log $(ECO_BUILD)/eco.log flow/functional_eco.tcl
	cp $(ECO_PLAN_DIR)/scan_chains.txt $(ECO_FINAL_DIR)/

$(ECO_FINAL_GDS): $(ECO_FINAL_DEF) flow/gds.py flow/picture.tcl
	$(LAYOUT_PYTHON) flow/gds.py --def $(ECO_FINAL_DEF) --out $@ > $(ECO_FINAL_DIR)/gds.log 2>&1 \
	    || { tail -20 $(ECO_FINAL_DIR)/gds.log; exit 1; }
	LAYOUT_DEF=$(ECO_FINAL_DEF) LAYOUT_IMAGE=$(ECO_FINAL_DIR)/$(TOP).png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(ECO_FINAL_DIR)/picture.log 2>&1 \
	    || { tail -20 $(ECO_FINAL_DIR)/picture.log; exit 1; }

.PHONY: eco-src eco-synth eco-final eco-bench eco-check-final
eco-src: $(ECO_DESIGN)
eco-synth: $(ECO_SYNTH_NETLIST)
eco-final: $(ECO_FINAL_GDS)

eco-bench: $(ECO_DESIGN)
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(ECO_BUILD)/signoff_bench \
	    | tee $(ECO_BUILD)/bench.log
	grep -q '^SIGNOFF PARTIAL' $(ECO_BUILD)/bench.log

# The picture of the ECO's added cells on the unit picture, committed with the README.
eco-picture: $(ECO_FINAL_DEF)
	@mkdir -p doc/images
	$(PYTHON) scripts/unit_picture.py --def $(ECO_FINAL_DEF) --eco-plan $(ECO_PLAN_DIR)/plan.txt \
	    --out doc/images/bop_engine_eco.png

# The ECO layout's netlist against the patched RTL, as CI holds the placed netlist of 1.0.
ECO_EQUIV_DIR := $(ECO_BUILD)/equiv
$(ECO_EQUIV_DIR)/pass: $(ECO_FINAL_DEF) $(LAYOUT_CELL_LIBS)
	$(EQUIV_PREPARE) --top $(TOP) --rtl $(ECO_RTL_FILES) --libs $(LAYOUT_CELL_LIBS) --macro-libs $(MACRO_LIBS) \
	    --stages $(ECO_SYNTH_DIR)/stages --threads $(THREADS) --netlist $(ECO_FINAL_DIR)/$(TOP).v --dir $(@D)
	cd $$(realpath $(@D)) && $(EQUIV_RUN) job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }
	touch $@

.PHONY: eco-equiv eco-picture
eco-equiv: $(ECO_EQUIV_DIR)/pass

# The hand-off views of the ECO layout, by the targets of 1.0.
ECO_VIEW_VARS = VIEW_LAYOUT=$(ECO_FINAL_DIR) VIEW_DIR=$(ECO_BUILD)/views VIEW_CONFIG=$(ECO_CONFIG)

.PHONY: eco-views eco-check-views
eco-views: $(ECO_FINAL_GDS)
	$(MAKE) --no-print-directory views $(ECO_VIEW_VARS)

eco-check-views: eco-views
	$(MAKE) --no-print-directory check-views $(ECO_VIEW_VARS)

# The final-netlist checks of 1.0, on the ECO layout with the patched bench.
eco-check-final: $(ECO_FINAL_GDS) $(CHECK_DIR)/cells.v
	$(MAKE) --no-print-directory check-final CHECK_NETLIST=$(ECO_FINAL_DIR)/$(TOP).v CHECK_DEF=$(ECO_FINAL_DEF) \
	    SCAN_CHAINS=$(ECO_FINAL_DIR)/scan_chains.txt SIM_SITES=$(ECO_BUILD)/final_checks/sites.svh \
	    CHECK_DIR=$(ECO_BUILD)/final_checks CELL_MODELS="$(CELL_MODELS)" CONFIG=$(ECO_CONFIG) \
	    FINAL_BENCH=$(ECO_SRC)/tests/final/final_tb.sv SIGNOFF_OUT=$(ECO_BUILD)/signoff IR_IMAGES=$(ECO_BUILD)/images

# RELEASE 1.2: THE 1 GHZ GRADE
# A copy of the sources takes the bad_index patch and then the grade's own patch, whose every
# hunk has a reason in grade/hunks.tsv. The copy is synthesized for 1.0 ns and laid out anew
# inside the die and pins of the 1.1 layout. The stage scripts of 1.0 run unchanged in the
# grade's work folder, whose build/ holds the grade's stages, with the grade's constraints; only
# the floorplan has a script of its own.
GRADE := build/1ghz
GRADE_SRC := $(GRADE)/src
GRADE_PATCH := grade/bop_engine_1ghz.patch
GRADE_HUNKS := grade/hunks.tsv
GRADE_CONFIG := signoff/$(TOP)_1ghz.toml
GRADE_SDC := constraints/$(TOP)_1ghz.sdc
GRADE_SYNTH_SDC := constraints/$(TOP)_1ghz_synth.sdc
GRADE_DESIGN := $(GRADE)/design.json
GRADE_SYNTH_DIR := $(GRADE)/synth
GRADE_SYNTH_NETLIST := $(GRADE_SYNTH_DIR)/$(TOP).v
GRADE_WORK := $(GRADE)/pnr
GRADE_STAGES := $(GRADE_WORK)/build
GRADE_START_DEF := $(ECO_FINAL_DEF)
GRADE_START_PINS := grade/start_pins.tcl
GRADE_FINAL_DIR := $(GRADE_STAGES)/final
GRADE_FINAL_DEF := $(GRADE_FINAL_DIR)/$(TOP).def
GRADE_FINAL_GDS := $(GRADE_FINAL_DIR)/$(TOP).gds
GRADE_ENV = cd $(GRADE_WORK) && THREADS=$(THREADS) PYTHON=$(PYTHON) SDC_FILE=$(GRADE_SDC)
GRADE_PNR = $(GRADE_ENV) $(PNR_RUN)

$(GRADE)/src.sha256: FORCE
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCH) $(GRADE_PATCH) $(GRADE_HUNKS) scripts/eco_design.py scripts/patch_reasons.py,)

$(GRADE_DESIGN): $(GRADE)/src.sha256
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp --parents $(ECO_SOURCES) $(GRADE_SRC)/
	patch -p1 -s -d $(GRADE_SRC) < $(ECO_PATCH)
	patch -p1 -s -d $(GRADE_SRC) < $(GRADE_PATCH)
	$(PYTHON) scripts/patch_reasons.py --patch $(GRADE_PATCH) --reasons $(GRADE_HUNKS) --out $(GRADE)/hunks.txt
	$(PYTHON) scripts/eco_design.py --design $(GRADE_SRC)/design.json --root $(GRADE_SRC) --out $@

GRADE_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(GRADE_DESIGN)"))["files"]))' 2>/dev/null)

$(GRADE_SYNTH_DIR)/inputs.sha256: FORCE $(GRADE_DESIGN) $(CELL_LIBS) $(MACRO_LIBS)
	$(call stamp,$(GRADE_DESIGN) $(GRADE_RTL_FILES) $(GRADE_SDC) $(GRADE_SYNTH_SDC) $(SYNTH_SCRIPT) tools/tools.mk \
	    $(CELL_LIBS) $(MACRO_LIBS),$(SYNTH_VERSION) $(THREADS))

$(GRADE_SYNTH_NETLIST): $(GRADE_SYNTH_DIR)/inputs.sha256
	SYNTH_OUT=$(GRADE_SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_SDC=$(GRADE_SYNTH_SDC) THREADS=$(THREADS) \
	SYNTH_CELL_LIBS="$(CELL_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" RTL_FILES="$(GRADE_RTL_FILES)" \
	$(SYNTH_RUN) > $(GRADE_SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(GRADE_SYNTH_DIR)/synth.log; exit 1; }
	$(PYTHON) scripts/cell_report.py --netlist $@ --libs $(CELL_LIBS) $(MACRO_LIBS) --max-slvt-pct 25 \
	    --out $(GRADE_SYNTH_DIR)/units.txt

# The work folder reaches the project's scripts and constraints through links.
$(GRADE_WORK)/.links:
	mkdir -p $(GRADE_STAGES)
	for folder in flow scripts constraints; do ln -sfn $(CURDIR)/$$folder $(GRADE_WORK)/$$folder; done
	touch $@

GRADE_FLOORPLAN_DB := $(GRADE_STAGES)/floorplan/$(TOP)_pdn.odb
GRADE_PLACE_DEF := $(GRADE_STAGES)/place/$(TOP).def
GRADE_CTS_DEF := $(GRADE_STAGES)/cts/$(TOP).def
GRADE_ROUTE_DB := $(GRADE_STAGES)/route/$(TOP)_filled.odb
GRADE_FLOORPLAN_SCRIPTS := flow/floorplan_1ghz.tcl $(GRADE_START_PINS) flow/macros.py flow/scan_swap.tcl flow/pdn.tcl \
	flow/bumps.tcl

$(GRADE_STAGES)/floorplan/inputs.sha256: FORCE $(GRADE_SYNTH_NETLIST) $(GRADE_WORK)/.links
	$(call stamp,$(GRADE_SYNTH_NETLIST) $(GRADE_SDC) $(GRADE_FLOORPLAN_SCRIPTS),$(PNR_VERSION) $(THREADS))

$(GRADE_FLOORPLAN_DB): $(GRADE_STAGES)/floorplan/inputs.sha256
	$(GRADE_ENV) NETLIST=$(CURDIR)/$(GRADE_SYNTH_NETLIST) START_PINS=$(CURDIR)/$(GRADE_START_PINS) \
	    $(PNR_RUN) -log build/floorplan/floorplan.log flow/floorplan_1ghz.tcl
	$(GRADE_PNR) -log build/floorplan/scan_swap.log flow/scan_swap.tcl
	$(GRADE_PNR) -log build/floorplan/pdn.log flow/pdn.tcl

$(GRADE_STAGES)/place/inputs.sha256: FORCE $(GRADE_FLOORPLAN_DB)
	$(call stamp,$(GRADE_FLOORPLAN_DB) $(GRADE_SDC) flow/place.tcl flow/domains.tcl flow/scan_stitch.tcl,$(PNR_VERSION) $(THREADS))

$(GRADE_PLACE_DEF): $(GRADE_STAGES)/place/inputs.sha256
	$(GRADE_PNR) -log build/place/place.log flow/place.tcl

$(GRADE_STAGES)/cts/inputs.sha256: FORCE $(GRADE_PLACE_DEF)
	$(call stamp,$(GRADE_STAGES)/place/$(TOP).odb $(GRADE_SDC) flow/cts.tcl flow/domains.tcl flow/clock_report.tcl,$(PNR_VERSION) $(THREADS))

$(GRADE_CTS_DEF): $(GRADE_STAGES)/cts/inputs.sha256
	$(GRADE_PNR) -log build/cts/cts.log flow/cts.tcl

$(GRADE_STAGES)/route/inputs.sha256: FORCE $(GRADE_CTS_DEF)
	$(call stamp,$(GRADE_STAGES)/cts/$(TOP).odb $(GRADE_SDC) flow/route.tcl flow/domains.tcl flow/clock_report.tcl,$(PNR_VERSION) $(THREADS))

$(GRADE_ROUTE_DB): $(GRADE_STAGES)/route/inputs.sha256
	$(GRADE_PNR) -log build/route/route.log flow/route.tcl

$(GRADE_STAGES)/eco/inputs.sha256: FORCE $(GRADE_ROUTE_DB)
	$(call stamp,$(GRADE_ROUTE_DB) $(GRADE_SDC) flow/eco.tcl flow/eco_1ghz.tcl flow/domains.tcl flow/clock_report.tcl,$(PNR_VERSION) $(THREADS))

$(GRADE_FINAL_DEF): $(GRADE_STAGES)/eco/inputs.sha256
	@mkdir -p $(GRADE_FINAL_DIR)
	$(GRADE_PNR) -log build/eco/eco.log flow/eco_1ghz.tcl

$(GRADE_FINAL_DIR)/inputs.sha256: FORCE $(GRADE_FINAL_DEF)
	$(call stamp,$(GRADE_FINAL_DEF) flow/gds.py flow/picture.tcl,$(LAYOUT_PYTHON))

$(GRADE_FINAL_GDS): $(GRADE_FINAL_DIR)/inputs.sha256
	$(LAYOUT_PYTHON) flow/gds.py --def $(GRADE_FINAL_DEF) --out $@ > $(GRADE_FINAL_DIR)/gds.log 2>&1 \
	    || { tail -20 $(GRADE_FINAL_DIR)/gds.log; exit 1; }
	LAYOUT_DEF=$(GRADE_FINAL_DEF) LAYOUT_IMAGE=$(GRADE_FINAL_DIR)/$(TOP).png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(GRADE_FINAL_DIR)/picture.log 2>&1 \
	    || { tail -20 $(GRADE_FINAL_DIR)/picture.log; exit 1; }

# The die and pins of the 1.1 layout, committed so that the grade's floorplan needs no 1.1 build.
# grade-pins writes them again from the 1.1 layout and fails where they differ.
grade-pins: $(ECO_FINAL_DEF)
	$(PYTHON) flow/start_pins.py --def $(ECO_FINAL_DEF) --out $(GRADE)/start_pins.tcl
	cmp $(GRADE)/start_pins.tcl $(GRADE_START_PINS)

.PHONY: grade-pins grade-src grade-synth grade-floorplan grade-place grade-cts grade-route grade-final grade-bench grade-early \
	grade-check grade-baseline
grade-src: $(GRADE_DESIGN)
grade-synth: $(GRADE_SYNTH_NETLIST)
grade-floorplan: $(GRADE_FLOORPLAN_DB)
grade-place: $(GRADE_PLACE_DEF)
grade-cts: $(GRADE_CTS_DEF)
grade-route: $(GRADE_ROUTE_DB)
grade-final: $(GRADE_FINAL_GDS)

grade-bench: $(GRADE_DESIGN)
	$(SIGNOFF) run $(GRADE_CONFIG) --only lock,design,bench,coverage,mutants --out $(GRADE)/signoff_bench \
	    | tee $(GRADE)/bench.log
	grep -q '^SIGNOFF PARTIAL' $(GRADE)/bench.log

grade-early: $(GRADE_PLACE_DEF)
	$(SIGNOFF) run $(GRADE_CONFIG) --early $(GRADE_PLACE_DEF) --out $(GRADE)/signoff_early | tee $(GRADE)/early.log
	grep -q '^SIGNOFF PARTIAL' $(GRADE)/early.log

# The release 1.1 layout timed at the grade's period and port budgets, every failing endpoint
# listed by unit and path class.
grade-baseline: $(ECO_FINAL_GDS)
	$(SIGNOFF) run $(GRADE_CONFIG) -D build=$(ECO_BUILD) -D layout=$(ECO_FINAL_DIR) --only slack,clocks \
	    --out $(GRADE)/baseline > $(GRADE)/baseline.log 2>&1 || true
	$(PYTHON) scripts/endpoint_classes.py --sta $(GRADE)/baseline/timing/func/SS/sta.tsv --out $(GRADE)/baseline/classes.txt

# The grade's checks of the placed layout, as CI holds 1.0's.
grade-check: $(GRADE_PLACE_DEF) $(LAYOUT_CELL_LIBS) $(MACRO_LIBS)
	$(PYTHON) scripts/cell_report.py --netlist $(GRADE_STAGES)/place/$(TOP).v --libs $(LAYOUT_CELL_LIBS) $(MACRO_LIBS) \
	    --max-slvt-pct 25 --out $(GRADE_STAGES)/place/units.txt
	$(PYTHON) scripts/check_floorplan.py --floorplan $(GRADE_STAGES)/floorplan/$(TOP).def --placed $(GRADE_PLACE_DEF) \
	    --scan-plan $(GRADE_STAGES)/floorplan/scan_plan.txt --chains $(GRADE_STAGES)/place/scan_chains.txt \
	    --bump-sources $(GRADE_STAGES)/floorplan/bump_sources.txt --config $(GRADE_CONFIG)

# EQUIVALENCE OF THE GRADE
# The placed and final netlists against the grade's RTL, and the grade's synthesized netlist
# against the RTL of release 1.1, which proves the grade's function equal to 1.1's.
GRADE_EQUIV_DIR := $(GRADE)/equiv
GRADE_EQUIV_ARGS = --top $(TOP) --libs $(LAYOUT_CELL_LIBS) --macro-libs $(MACRO_LIBS) --stages $(GRADE_SYNTH_DIR)/stages \
	--threads $(THREADS)

$(GRADE_EQUIV_DIR)/place/pass: $(GRADE_PLACE_DEF) $(LAYOUT_CELL_LIBS)
	$(EQUIV_PREPARE) $(GRADE_EQUIV_ARGS) --rtl $(GRADE_RTL_FILES) --netlist $(GRADE_STAGES)/place/$(TOP).v --dir $(@D)
	cd $$(realpath $(@D)) && $(EQUIV_RUN) job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }
	touch $@

$(GRADE_EQUIV_DIR)/final/pass: $(GRADE_FINAL_GDS) $(LAYOUT_CELL_LIBS)
	$(EQUIV_PREPARE) $(GRADE_EQUIV_ARGS) --rtl $(GRADE_RTL_FILES) --netlist $(GRADE_FINAL_DIR)/$(TOP).v --dir $(@D)
	cd $$(realpath $(@D)) && $(EQUIV_RUN) job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }
	touch $@

$(GRADE_EQUIV_DIR)/release_1_1/pass: $(GRADE_SYNTH_NETLIST) $(ECO_DESIGN) $(LAYOUT_CELL_LIBS)
	$(EQUIV_PREPARE) $(GRADE_EQUIV_ARGS) --rtl $(ECO_RTL_FILES) --netlist $(GRADE_SYNTH_NETLIST) --dir $(@D)
	cd $$(realpath $(@D)) && $(EQUIV_RUN) job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }
	touch $@

.PHONY: grade-equiv-place grade-equiv-final grade-equiv-release
grade-equiv-place: $(GRADE_EQUIV_DIR)/place/pass
grade-equiv-final: $(GRADE_EQUIV_DIR)/final/pass
grade-equiv-release: $(GRADE_EQUIV_DIR)/release_1_1/pass

# The final-netlist checks of 1.0, on the grade's layout at its own clock.
.PHONY: grade-check-final grade-views grade-check-views grade-picture
grade-check-final: $(GRADE_FINAL_GDS) $(CHECK_DIR)/cells.v
	$(MAKE) --no-print-directory check-final CHECK_NETLIST=$(GRADE_FINAL_DIR)/$(TOP).v CHECK_DEF=$(GRADE_FINAL_DEF) \
	    SCAN_CHAINS=$(GRADE_STAGES)/place/scan_chains.txt SIM_SITES=$(GRADE)/final_checks/sites.svh \
	    CHECK_DIR=$(GRADE)/final_checks CELL_MODELS="$(CELL_MODELS)" CONFIG=$(GRADE_CONFIG) SDC=$(GRADE_SDC) \
	    CHECK_CLOCK=clk_ns=1.0 FINAL_BENCH=$(GRADE_SRC)/tests/final/final_tb.sv SIGNOFF_OUT=$(GRADE)/signoff \
	    IR_IMAGES=$(GRADE)/images

# The grade's hand-off views, by the targets of 1.0, and its abstract against that of 1.1.
GRADE_VIEW_VARS = VIEW_LAYOUT=$(GRADE_FINAL_DIR) VIEW_DIR=$(GRADE)/views VIEW_CONFIG=$(GRADE_CONFIG) SDC=$(GRADE_SDC)

grade-views: $(GRADE_FINAL_GDS)
	$(MAKE) --no-print-directory views $(GRADE_VIEW_VARS)

grade-check-views: grade-views eco-views
	@status=0; $(MAKE) --no-print-directory check-views $(GRADE_VIEW_VARS) || status=1; \
	$(PYTHON) scripts/compare_abstracts.py --reference $(ECO_BUILD)/views/$(TOP).lef --lef $(GRADE)/views/$(TOP).lef \
	    || status=1; \
	exit $$status

grade-picture: $(GRADE_FINAL_GDS)
	@mkdir -p doc/images
	$(PYTHON) scripts/unit_picture.py --def $(GRADE_FINAL_DEF) --out doc/images/bop_engine_1ghz_units.png

# RELEASE 1.3: SPARE CELLS IN THE GRADE
# The spare stage takes the grade's placed database and adds the spare groups at fixed points.
# The grade's clock tree, routing and ECO scripts then run unchanged in a work folder of their
# own, so the grade's build is left as it is.
SPARES := build/1ghz_spares
SPARES_CONFIG := signoff/$(TOP)_1ghz_spares.toml
SPARES_WORK := $(SPARES)/pnr
SPARES_STAGES := $(SPARES_WORK)/build
SPARES_PLACE_DEF := $(SPARES_STAGES)/place/$(TOP).def
SPARES_CTS_DEF := $(SPARES_STAGES)/cts/$(TOP).def
SPARES_ROUTE_DB := $(SPARES_STAGES)/route/$(TOP)_filled.odb
SPARES_FINAL_DIR := $(SPARES_STAGES)/final
SPARES_FINAL_DEF := $(SPARES_FINAL_DIR)/$(TOP).def
SPARES_FINAL_GDS := $(SPARES_FINAL_DIR)/$(TOP).gds
SPARES_LIST := $(SPARES_FINAL_DIR)/spares.txt
SPARES_ENV = cd $(SPARES_WORK) && THREADS=$(THREADS) PYTHON=$(PYTHON) SDC_FILE=$(GRADE_SDC)
SPARES_PNR = $(SPARES_ENV) $(PNR_RUN)

$(SPARES_WORK)/.links:
	mkdir -p $(SPARES_STAGES)/place $(SPARES_STAGES)/cts $(SPARES_STAGES)/route $(SPARES_STAGES)/eco $(SPARES_FINAL_DIR)
	for folder in flow scripts constraints; do ln -sfn $(CURDIR)/$$folder $(SPARES_WORK)/$$folder; done
	touch $@

$(SPARES_STAGES)/place/inputs.sha256: FORCE $(GRADE_PLACE_DEF) $(SPARES_WORK)/.links
	$(call stamp,$(GRADE_STAGES)/place/$(TOP).odb $(GRADE_STAGES)/floorplan/$(TOP)_pdn.def $(GRADE_SDC) flow/spares.tcl \
	    flow/domains.tcl,$(PNR_VERSION) $(THREADS))

$(SPARES_PLACE_DEF): $(SPARES_STAGES)/place/inputs.sha256
	$(SPARES_ENV) PLACED_DB=$(CURDIR)/$(GRADE_STAGES)/place/$(TOP).odb \
	    FLOORPLAN_DEF=$(CURDIR)/$(GRADE_STAGES)/floorplan/$(TOP)_pdn.def $(PNR_RUN) -log build/place/spares.log flow/spares.tcl
	cp $(GRADE_STAGES)/place/scan_chains.txt $(SPARES_STAGES)/place/

$(SPARES_STAGES)/cts/inputs.sha256: FORCE $(SPARES_PLACE_DEF)
	$(call stamp,$(SPARES_STAGES)/place/$(TOP).odb $(GRADE_SDC) flow/cts.tcl flow/domains.tcl flow/clock_report.tcl,$(PNR_VERSION) $(THREADS))

$(SPARES_CTS_DEF): $(SPARES_STAGES)/cts/inputs.sha256
	$(SPARES_PNR) -log build/cts/cts.log flow/cts.tcl

$(SPARES_STAGES)/route/inputs.sha256: FORCE $(SPARES_CTS_DEF)
	$(call stamp,$(SPARES_STAGES)/cts/$(TOP).odb $(GRADE_SDC) flow/route.tcl flow/domains.tcl flow/clock_report.tcl,$(PNR_VERSION) $(THREADS))

$(SPARES_ROUTE_DB): $(SPARES_STAGES)/route/inputs.sha256
	$(SPARES_PNR) -log build/route/route.log flow/route.tcl

$(SPARES_STAGES)/eco/inputs.sha256: FORCE $(SPARES_ROUTE_DB)
	$(call stamp,$(SPARES_ROUTE_DB) $(GRADE_SDC) flow/eco.tcl flow/eco_1ghz.tcl flow/domains.tcl flow/clock_report.tcl,$(PNR_VERSION) $(THREADS))

$(SPARES_FINAL_DEF): $(SPARES_STAGES)/eco/inputs.sha256
	$(SPARES_PNR) -log build/eco/eco.log flow/eco_1ghz.tcl

$(SPARES_FINAL_DIR)/inputs.sha256: FORCE $(SPARES_FINAL_DEF)
	$(call stamp,$(SPARES_FINAL_DEF) flow/gds.py flow/picture.tcl flow/spare_list.tcl,$(LAYOUT_PYTHON) $(PNR_VERSION))

$(SPARES_FINAL_GDS): $(SPARES_FINAL_DIR)/inputs.sha256
	$(LAYOUT_PYTHON) flow/gds.py --def $(SPARES_FINAL_DEF) --out $@ > $(SPARES_FINAL_DIR)/gds.log 2>&1 \
	    || { tail -20 $(SPARES_FINAL_DIR)/gds.log; exit 1; }
	LAYOUT_DEF=$(SPARES_FINAL_DEF) LAYOUT_IMAGE=$(SPARES_FINAL_DIR)/$(TOP).png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(SPARES_FINAL_DIR)/picture.log 2>&1 \
	    || { tail -20 $(SPARES_FINAL_DIR)/picture.log; exit 1; }
	$(SPARES_PNR) -log build/final/spare_list.log flow/spare_list.tcl

.PHONY: spares-place spares-cts spares-route spares-final spares-early spares-check spares-check-bad spares-picture
spares-place: $(SPARES_PLACE_DEF)
spares-cts: $(SPARES_CTS_DEF)
spares-route: $(SPARES_ROUTE_DB)
spares-final: $(SPARES_FINAL_GDS)

spares-early: $(SPARES_PLACE_DEF)
	$(SIGNOFF) run $(SPARES_CONFIG) --early $(SPARES_PLACE_DEF) --out $(SPARES)/signoff_early | tee $(SPARES)/early.log
	grep -q '^SIGNOFF PARTIAL' $(SPARES)/early.log

# The grade's floorplan check with the spare groups: domain, rows, ties, chains and reach.
SPARES_CHECK_ARGS = --floorplan $(GRADE_STAGES)/floorplan/$(TOP).def --scan-plan $(GRADE_STAGES)/floorplan/scan_plan.txt \
	--chains $(SPARES_STAGES)/place/scan_chains.txt --bump-sources $(GRADE_STAGES)/floorplan/bump_sources.txt \
	--config $(SPARES_CONFIG) --spares

spares-check: $(SPARES_PLACE_DEF)
	$(PYTHON) scripts/cell_report.py --netlist $(SPARES_STAGES)/place/$(TOP).v --libs $(LAYOUT_CELL_LIBS) $(MACRO_LIBS) \
	    --max-slvt-pct 25 --out $(SPARES_STAGES)/place/units.txt
	$(PYTHON) scripts/check_floorplan.py $(SPARES_CHECK_ARGS) --placed $(SPARES_PLACE_DEF)

# The same check must fail once the first strip group is moved 60 um up, into the switched rows.
spares-check-bad: $(SPARES_PLACE_DEF)
	@mkdir -p $(SPARES)/bad
	perl -pe 's/^(\s+- $(SPARES_BAD_GROUP)_\S+ \S+ \+ FIXED \( \d+ )(\d+)/$$1.($$2 + 60210)/e' \
	    $(SPARES_PLACE_DEF) > $(SPARES)/bad/$(TOP).def
	@if $(PYTHON) scripts/check_floorplan.py $(SPARES_CHECK_ARGS) --placed $(SPARES)/bad/$(TOP).def \
	    > $(SPARES)/bad/check.log 2>&1; then echo "the check passed a strip group in the switched rows"; exit 1; fi
	grep '^FAIL' $(SPARES)/bad/check.log

SPARES_BAD_GROUP = $(shell grep -m1 -o '^ *- spare_g[0-9]*' $(SPARES_PLACE_DEF) | grep -o 'spare_g[0-9]*')

spares-picture: $(SPARES_FINAL_GDS)
	@mkdir -p doc/images
	$(PYTHON) scripts/unit_picture.py --def $(SPARES_FINAL_DEF) --spares --out doc/images/bop_engine_1ghz_spares.png

# EQUIVALENCE, FINAL CHECKS AND VIEWS OF THE BASE
SPARES_EQUIV_DIR := $(SPARES)/equiv
$(SPARES_EQUIV_DIR)/place/pass: $(SPARES_PLACE_DEF) $(LAYOUT_CELL_LIBS)
	$(EQUIV_PREPARE) $(GRADE_EQUIV_ARGS) --rtl $(GRADE_RTL_FILES) --netlist $(SPARES_STAGES)/place/$(TOP).v --dir $(@D)
	cd $$(realpath $(@D)) && $(EQUIV_RUN) job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }
	touch $@

$(SPARES_EQUIV_DIR)/final/pass: $(SPARES_FINAL_GDS) $(LAYOUT_CELL_LIBS)
	$(EQUIV_PREPARE) $(GRADE_EQUIV_ARGS) --rtl $(GRADE_RTL_FILES) --netlist $(SPARES_FINAL_DIR)/$(TOP).v --dir $(@D)
	cd $$(realpath $(@D)) && $(EQUIV_RUN) job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }
	touch $@

.PHONY: spares-equiv-place spares-equiv-final spares-check-final spares-views spares-check-views
spares-equiv-place: $(SPARES_EQUIV_DIR)/place/pass
spares-equiv-final: $(SPARES_EQUIV_DIR)/final/pass

spares-check-final: $(SPARES_FINAL_GDS) $(CHECK_DIR)/cells.v
	$(MAKE) --no-print-directory check-final CHECK_NETLIST=$(SPARES_FINAL_DIR)/$(TOP).v CHECK_DEF=$(SPARES_FINAL_DEF) \
	    SCAN_CHAINS=$(SPARES_STAGES)/place/scan_chains.txt SIM_SITES=$(SPARES)/final_checks/sites.svh \
	    CHECK_DIR=$(SPARES)/final_checks CELL_MODELS="$(CELL_MODELS)" CONFIG=$(SPARES_CONFIG) SDC=$(GRADE_SDC) \
	    CHECK_CLOCK=clk_ns=1.0 FINAL_BENCH=$(GRADE_SRC)/tests/final/final_tb.sv SIGNOFF_OUT=$(SPARES)/signoff \
	    IR_IMAGES=$(SPARES)/images

SPARES_VIEW_VARS = VIEW_LAYOUT=$(SPARES_FINAL_DIR) VIEW_DIR=$(SPARES)/views VIEW_CONFIG=$(SPARES_CONFIG) SDC=$(GRADE_SDC)

spares-views: $(SPARES_FINAL_GDS)
	$(MAKE) --no-print-directory views $(SPARES_VIEW_VARS)

spares-check-views: spares-views eco-views
	@status=0; $(MAKE) --no-print-directory check-views $(SPARES_VIEW_VARS) || status=1; \
	$(PYTHON) scripts/compare_abstracts.py --reference $(ECO_BUILD)/views/$(TOP).lef --lef $(SPARES)/views/$(TOP).lef \
	    || status=1; \
	exit $$status

# RELEASE 1.4: ERROR.TABLE_CUT AS A METAL-ONLY FIX ON THE SPARE BASE
# A copy of the sources takes the bad_index patch, the grade's patch and then the table_cut
# patch. The copy is synthesized on its own, for the equivalence check and for the fix's
# comparison with the base's netlist, never to replace that netlist. The fix maps the changed
# cones onto free spares of the routed 1.3 database and routes only the changed nets.
TC := build/1ghz_table_cut
TC_SRC := $(TC)/src
TC_PATCH := eco/table_cut.patch
TC_CONFIG := signoff/$(TOP)_1ghz_table_cut.toml
TC_DESIGN := $(TC)/design.json
TC_SYNTH_DIR := $(TC)/synth
TC_SYNTH_NETLIST := $(TC_SYNTH_DIR)/$(TOP).v

$(TC)/src.sha256: FORCE
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCH) $(GRADE_PATCH) $(TC_PATCH) scripts/eco_design.py,)

$(TC_DESIGN): $(TC)/src.sha256
	rm -rf $(TC_SRC)
	mkdir -p $(TC_SRC)
	cp --parents $(ECO_SOURCES) $(TC_SRC)/
	patch -p1 -s -d $(TC_SRC) < $(ECO_PATCH)
	patch -p1 -s -d $(TC_SRC) < $(GRADE_PATCH)
	patch -p1 -s -d $(TC_SRC) < $(TC_PATCH)
	$(PYTHON) scripts/eco_design.py --design $(TC_SRC)/design.json --root $(TC_SRC) --out $@

TC_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(TC_DESIGN)"))["files"]))' 2>/dev/null)

$(TC_SYNTH_DIR)/inputs.sha256: FORCE $(TC_DESIGN) $(CELL_LIBS) $(MACRO_LIBS)
	$(call stamp,$(TC_DESIGN) $(TC_RTL_FILES) $(GRADE_SDC) $(GRADE_SYNTH_SDC) $(SYNTH_SCRIPT) tools/tools.mk \
	    $(CELL_LIBS) $(MACRO_LIBS),$(SYNTH_VERSION) $(THREADS))

$(TC_SYNTH_NETLIST): $(TC_SYNTH_DIR)/inputs.sha256
	SYNTH_OUT=$(TC_SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_SDC=$(GRADE_SYNTH_SDC) THREADS=$(THREADS) \
	SYNTH_CELL_LIBS="$(CELL_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" RTL_FILES="$(TC_RTL_FILES)" \
	$(SYNTH_RUN) > $(TC_SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(TC_SYNTH_DIR)/synth.log; exit 1; }

# The plan compares the changed RTL's synthesis with the base's netlist and maps each changed
# cone onto free spares. The fix then changes pins only, routes the changed nets with every
# other net held, and splices them into the base.
TC_PLAN_DIR := $(TC)/plan
TC_FINAL_DIR := $(TC)/final
TC_FINAL_DEF := $(TC_FINAL_DIR)/$(TOP).def
TC_FINAL_GDS := $(TC_FINAL_DIR)/$(TOP).gds

$(TC_PLAN_DIR)/edits.tcl: $(TC_SYNTH_NETLIST) $(GRADE_SYNTH_NETLIST) $(SPARES_FINAL_GDS) flow/spare_fix.py flow/eco_cones.py \
	    scripts/layout_db.py $(SPARE_MAP) $(LAYOUT_CELL_LIBS) $(MACRO_LIBS)
	@mkdir -p $(@D)
	$(PYTHON) flow/spare_fix.py --new $(TC_SYNTH_NETLIST) --old $(GRADE_SYNTH_NETLIST) --layout $(SPARES_FINAL_DIR)/$(TOP).v \
	    --def $(SPARES_FINAL_DEF) --chains $(SPARES_STAGES)/place/scan_chains.txt --libs $(LAYOUT_CELL_LIBS) $(MACRO_LIBS) \
	    --map-command $(SPARE_MAP) --work $(@D)/map --tcl $@.tmp --chains-out $(@D)/scan_chains.txt \
	    --report $(@D)/plan.txt --nets $(@D)/nets.txt > $(@D)/plan.log 2>&1 || { tail -20 $(@D)/plan.log; exit 1; }
	mv $@.tmp $@

$(TC)/layout.sha256: FORCE $(TC_PLAN_DIR)/edits.tcl
	$(call stamp,$(SPARES_FINAL_DIR)/$(TOP).odb $(TC_PLAN_DIR)/edits.tcl flow/spare_fix.tcl flow/spare_route.tcl \
	    flow/splice_def.py flow/spare_final.tcl,$(PNR_VERSION) $(THREADS))

$(TC_FINAL_DEF): $(TC)/layout.sha256
	@mkdir -p $(TC_FINAL_DIR)
	FIX_START=$(SPARES_FINAL_DIR)/$(TOP).odb FIX_EDITS=$(TC_PLAN_DIR)/edits.tcl FIX_OUT=$(TC_FINAL_DIR) THREADS=$(THREADS) \
	    $(PNR_RUN) -log $(TC)/fix.log flow/spare_fix.tcl
	FIX_OUT=$(TC_FINAL_DIR) THREADS=$(THREADS) $(PNR_RUN) -log $(TC)/route.log flow/spare_route.tcl
	$(PYTHON) flow/splice_def.py --patched $(TC_FINAL_DIR)/patched.def --routed $(TC_FINAL_DIR)/routed_scratch.def \
	    --nets $(TC_FINAL_DIR)/changed_nets.txt --out $(TC_FINAL_DIR)/spliced.def
	FIX_OUT=$(TC_FINAL_DIR) THREADS=$(THREADS) $(PNR_RUN) -log $(TC)/final.log flow/spare_final.tcl
	cp $(TC_PLAN_DIR)/scan_chains.txt $(TC_PLAN_DIR)/nets.txt $(TC_PLAN_DIR)/plan.txt $(TC_FINAL_DIR)/

$(TC_FINAL_DIR)/inputs.sha256: FORCE $(TC_FINAL_DEF)
	$(call stamp,$(TC_FINAL_DEF) flow/gds.py flow/picture.tcl flow/spare_list.tcl,$(LAYOUT_PYTHON) $(PNR_VERSION))

$(TC_FINAL_GDS): $(TC_FINAL_DIR)/inputs.sha256
	$(LAYOUT_PYTHON) flow/gds.py --def $(TC_FINAL_DEF) --out $@ > $(TC_FINAL_DIR)/gds.log 2>&1 \
	    || { tail -20 $(TC_FINAL_DIR)/gds.log; exit 1; }
	LAYOUT_DEF=$(TC_FINAL_DEF) LAYOUT_IMAGE=$(TC_FINAL_DIR)/$(TOP).png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(TC_FINAL_DIR)/picture.log 2>&1 \
	    || { tail -20 $(TC_FINAL_DIR)/picture.log; exit 1; }
	mkdir -p $(TC)/list/build
	ln -sfn $(CURDIR)/flow $(TC)/list/flow
	ln -sfn $(CURDIR)/$(TC_FINAL_DIR) $(TC)/list/build/final
	cd $(TC)/list && THREADS=$(THREADS) $(PNR_RUN) -log spare_list.log flow/spare_list.tcl

.PHONY: tc-plan tc-fix tc-final tc-goal tc-layers tc-layers-bad tc-picture tc-equiv tc-check-final tc-views \
	tc-check-views
tc-plan: $(TC_PLAN_DIR)/edits.tcl
tc-fix: $(TC_FINAL_DEF)
tc-final: $(TC_FINAL_GDS)

# The rerouted-net goal of the configuration must be the count of the fix's own listing.
tc-goal:
	@listed=$$(sed -n 's/^changed nets //p' $(TC_FINAL_DIR)/nets.txt); \
	goal=$$(grep -A1 'figure = "nets_rerouted"' $(TC_CONFIG) | sed -n 's/^max = //p'); \
	echo "changed nets listed $$listed, goal $$goal"; test -n "$$listed" && test "$$listed" = "$$goal"

# Wiring on M1 to M5 may move only on the fix's changed nets, and on V5 to M7 only at the pin
# of reg_wdata[5], which lies on M7. The check must fail once an M6 wire of another net moves.
TC_HIGH_PIN_NETS := reg_wdata[5]
TC_LAYER_ARGS = --base $(SPARES_FINAL_DEF) --metals M6 M7 --cuts V5 V6 --allow "$(TC_HIGH_PIN_NETS)"

tc-layers:
	$(PYTHON) scripts/check_layers.py --base $(SPARES_FINAL_DEF) --fixed $(TC_FINAL_DEF) --metals M1 M2 M3 M4 M5 \
	    --cuts V1 V2 V3 V4 --allow $$(sed -n 's/^net [a-z_]* //p' $(TC_FINAL_DIR)/nets.txt) | tail -3
	$(PYTHON) scripts/check_layers.py $(TC_LAYER_ARGS) --fixed $(TC_FINAL_DEF)

tc-layers-bad:
	@mkdir -p $(TC)/bad
	perl -pe 'if (!$$done && /NEW M6 \( (\d+) /) { s/NEW M6 \( (\d+) /"NEW M6 ( " . ($$1 + 40) . " "/e; $$done = 1 }' \
	    $(TC_FINAL_DEF) > $(TC)/bad/$(TOP).def
	@if $(PYTHON) scripts/check_layers.py $(TC_LAYER_ARGS) --fixed $(TC)/bad/$(TOP).def > $(TC)/bad/layers.log 2>&1; then \
	    echo "the layer check passed a moved M6 wire"; exit 1; fi
	grep '^FAIL' $(TC)/bad/layers.log

tc-picture: $(TC_FINAL_GDS)
	@mkdir -p doc/images
	$(PYTHON) scripts/unit_picture.py --def $(TC_FINAL_DEF) --spares --fix $(TC_FINAL_DIR)/nets.txt \
	    --out doc/images/bop_engine_1ghz_table_cut.png

# The final netlist against the patched RTL, in two proofs: the patched RTL's own synthesis
# against the RTL, and the final netlist against that synthesis. Against the RTL directly the
# tool finds no relation between the registers and gives no verdict. The used spare flops take
# their RTL registers' names in a copy of the netlist, which changes no connection.
TC_EQUIV_DIR := $(TC)/equiv
TC_EQUIV_ARGS = --top $(TOP) --libs $(LAYOUT_CELL_LIBS) --macro-libs $(MACRO_LIBS) --stages $(TC_SYNTH_DIR)/stages \
	--threads $(THREADS) --rtl $(TC_RTL_FILES)

$(TC_EQUIV_DIR)/synth/pass: $(TC_SYNTH_NETLIST) $(LAYOUT_CELL_LIBS)
	$(EQUIV_PREPARE) $(TC_EQUIV_ARGS) --netlist $(TC_SYNTH_NETLIST) --dir $(@D)
	cd $$(realpath $(@D)) && $(EQUIV_RUN) job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }
	touch $@

$(TC_EQUIV_DIR)/final/pass: $(TC_FINAL_GDS) $(LAYOUT_CELL_LIBS) scripts/register_names.py
	@mkdir -p $(TC_EQUIV_DIR)
	$(PYTHON) scripts/register_names.py --netlist $(TC_FINAL_DIR)/$(TOP).v --plan $(TC_FINAL_DIR)/plan.txt \
	    --out $(TC_EQUIV_DIR)/named.v
	$(EQUIV_PREPARE) $(TC_EQUIV_ARGS) --golden-netlist $(TC_SYNTH_NETLIST) --netlist $(TC_EQUIV_DIR)/named.v --dir $(@D)
	cd $$(realpath $(@D)) && $(EQUIV_RUN) job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }
	touch $@

tc-equiv: $(TC_EQUIV_DIR)/synth/pass $(TC_EQUIV_DIR)/final/pass

tc-check-final: $(TC_FINAL_GDS) $(CHECK_DIR)/cells.v
	$(MAKE) --no-print-directory check-final CHECK_NETLIST=$(TC_FINAL_DIR)/$(TOP).v CHECK_DEF=$(TC_FINAL_DEF) \
	    SCAN_CHAINS=$(TC_FINAL_DIR)/scan_chains.txt SIM_SITES=$(TC)/final_checks/sites.svh \
	    CHECK_DIR=$(TC)/final_checks CELL_MODELS="$(CELL_MODELS)" CONFIG=$(TC_CONFIG) SDC=$(GRADE_SDC) \
	    CHECK_CLOCK=clk_ns=1.0 FINAL_BENCH=$(TC_SRC)/tests/final/final_tb.sv SIGNOFF_OUT=$(TC)/signoff \
	    IR_IMAGES=$(TC)/images

TC_VIEW_VARS = VIEW_LAYOUT=$(TC_FINAL_DIR) VIEW_DIR=$(TC)/views VIEW_CONFIG=$(TC_CONFIG) SDC=$(GRADE_SDC)

tc-views: $(TC_FINAL_GDS)
	$(MAKE) --no-print-directory views $(TC_VIEW_VARS)

tc-check-views: tc-views eco-views
	@status=0; $(MAKE) --no-print-directory check-views $(TC_VIEW_VARS) || status=1; \
	$(PYTHON) scripts/compare_abstracts.py --reference $(ECO_BUILD)/views/$(TOP).lef --lef $(TC)/views/$(TOP).lef \
	    || status=1; \
	exit $$status

.PHONY: tc-src tc-synth tc-bench
tc-src: $(TC_DESIGN)
tc-synth: $(TC_SYNTH_NETLIST)

tc-bench: $(TC_DESIGN)
	$(SIGNOFF) run $(TC_CONFIG) --only lock,design,bench,coverage,mutants --out $(TC)/signoff_bench | tee $(TC)/bench.log
	grep -q '^SIGNOFF PARTIAL' $(TC)/bench.log

# RELEASE 1.5: THE COMPACT OUTLINE
# The function of 1.4 at 800 MHz, laid out again on a die of at most 19,000 um2. A copy of the
# frozen sources takes the bad_index patch and then the table_cut patch, each with no fuzz, and
# make fails on any hunk that is rejected or applies at an offset. The copy is synthesized with
# the 800 MHz constraints of 1.1. The floorplan, macro plan, pins and grid have compact scripts
# of their own, with the outline as a setting. Placement, the spare stage, the clock tree,
# routing and the final ECO are the scripts of 1.0 to 1.3, run unchanged in the compact part's
# work folders.
COMPACT := build/compact
COMPACT_SRC := $(COMPACT)/src
COMPACT_CONFIG := signoff/$(TOP)_compact.toml
COMPACT_DESIGN := $(COMPACT)/design.json
COMPACT_SYNTH_DIR := $(COMPACT)/synth
COMPACT_SYNTH_NETLIST := $(COMPACT_SYNTH_DIR)/$(TOP).v

$(COMPACT)/src.sha256: FORCE
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCH) $(TC_PATCH) scripts/eco_design.py,)

# patch prints an offset or a fuzz factor for a hunk that it applied elsewhere than written.
define apply_exactly
rm -rf $(1) && mkdir -p $(1) && cp --parents $(ECO_SOURCES) $(1)/ && \
	for patch in $(2); do \
	    patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(1) < $$patch > $(1).log 2>&1 \
	        || { cat $(1).log; echo "$$patch does not apply"; exit 1; }; \
	    if grep -E 'offset|fuzz|FAILED|reject' $(1).log; then echo "$$patch applies only with an offset or fuzz"; exit 1; fi; \
	done
endef

$(COMPACT_DESIGN): $(COMPACT)/src.sha256
	$(call apply_exactly,$(COMPACT_SRC),$(ECO_PATCH) $(TC_PATCH))
	$(PYTHON) scripts/eco_design.py --design $(COMPACT_SRC)/design.json --root $(COMPACT_SRC) --out $@

# The same step must fail on the table_cut patch with its first hunk written three lines low.
compact-src-bad:
	@mkdir -p $(COMPACT)/bad
	perl -pe 'if (!$$done && /^@@ -(\d+),(\d+) \+(\d+),(\d+) @@/) { $$_ = sprintf("@@ -%d,%d +%d,%d @@\n", $$1 + 3, $$2, $$3 + 3, $$4); $$done = 1 }' \
	    $(TC_PATCH) > $(COMPACT)/bad/table_cut_offset.patch
	@if ( $(call apply_exactly,$(COMPACT)/bad/src,$(ECO_PATCH) $(COMPACT)/bad/table_cut_offset.patch) ) \
	    > $(COMPACT)/bad/src_check.log 2>&1; then echo "the source step took a hunk at an offset"; exit 1; fi
	grep 'offset' $(COMPACT)/bad/src_check.log

COMPACT_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(COMPACT_DESIGN)"))["files"]))' 2>/dev/null)

$(COMPACT_SYNTH_DIR)/inputs.sha256: FORCE $(COMPACT_DESIGN) $(CELL_LIBS) $(MACRO_LIBS)
	$(call stamp,$(COMPACT_DESIGN) $(COMPACT_RTL_FILES) $(SDC) $(SYNTH_SCRIPT) tools/tools.mk $(CELL_LIBS) $(MACRO_LIBS),$(SYNTH_VERSION) $(THREADS))

$(COMPACT_SYNTH_NETLIST): $(COMPACT_SYNTH_DIR)/inputs.sha256
	SYNTH_OUT=$(COMPACT_SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_SDC=$(SDC) THREADS=$(THREADS) \
	SYNTH_CELL_LIBS="$(CELL_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" RTL_FILES="$(COMPACT_RTL_FILES)" \
	$(SYNTH_RUN) > $(COMPACT_SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(COMPACT_SYNTH_DIR)/synth.log; exit 1; }
	$(PYTHON) scripts/cell_report.py --netlist $@ --libs $(CELL_LIBS) $(MACRO_LIBS) --max-slvt-pct 25 \
	    --out $(COMPACT_SYNTH_DIR)/units.txt

# FLOORPLAN AND PLACEMENT
# The first work folder holds the floorplan and the placement, the second the spare stage and
# everything after it, as the grade and its spare base do.
COMPACT_WORK := $(COMPACT)/pnr
COMPACT_STAGES := $(COMPACT_WORK)/build
COMPACT_LAYOUT_WORK := $(COMPACT)/layout
COMPACT_LAYOUT_STAGES := $(COMPACT_LAYOUT_WORK)/build
COMPACT_ENV = THREADS=$(THREADS) PYTHON=$(PYTHON) SDC_FILE=$(SDC)
COMPACT_PNR = cd $(COMPACT_WORK) && $(COMPACT_ENV) $(PNR_RUN)
COMPACT_LAYOUT_PNR = cd $(COMPACT_LAYOUT_WORK) && $(COMPACT_ENV) $(PNR_RUN)
COMPACT_START_PINS := grade/start_pins.tcl
COMPACT_FLOORPLAN_DB := $(COMPACT_STAGES)/floorplan/$(TOP)_pdn.odb
COMPACT_PLACE_DEF := $(COMPACT_STAGES)/place/$(TOP).def
COMPACT_SPARES_DEF := $(COMPACT_LAYOUT_STAGES)/place/$(TOP).def
COMPACT_CTS_DEF := $(COMPACT_LAYOUT_STAGES)/cts/$(TOP).def
COMPACT_ROUTE_DB := $(COMPACT_LAYOUT_STAGES)/route/$(TOP)_filled.odb
COMPACT_FINAL_DIR := $(COMPACT_LAYOUT_STAGES)/final
COMPACT_FINAL_DEF := $(COMPACT_FINAL_DIR)/$(TOP).def
COMPACT_FINAL_GDS := $(COMPACT_FINAL_DIR)/$(TOP).gds
COMPACT_FLOORPLAN_SCRIPTS := flow/compact.tcl flow/floorplan_compact.tcl flow/macros_compact.py flow/macros.py \
	flow/pins_compact.tcl $(COMPACT_START_PINS) flow/scan_swap.tcl flow/pdn_compact.tcl

$(COMPACT_WORK)/.links $(COMPACT_LAYOUT_WORK)/.links:
	mkdir -p $(@D)/build/floorplan $(@D)/build/place $(@D)/build/cts $(@D)/build/route $(@D)/build/eco $(@D)/build/final
	for folder in flow scripts constraints; do ln -sfn $(CURDIR)/$$folder $(@D)/$$folder; done
	touch $@

$(COMPACT_STAGES)/floorplan/inputs.sha256: FORCE $(COMPACT_SYNTH_NETLIST) $(COMPACT_WORK)/.links
	$(call stamp,$(COMPACT_SYNTH_NETLIST) $(SDC) $(COMPACT_FLOORPLAN_SCRIPTS),$(PNR_VERSION) $(THREADS))

$(COMPACT_FLOORPLAN_DB): $(COMPACT_STAGES)/floorplan/inputs.sha256
	cd $(COMPACT_WORK) && $(COMPACT_ENV) NETLIST=$(CURDIR)/$(COMPACT_SYNTH_NETLIST) START_PINS=$(CURDIR)/$(COMPACT_START_PINS) \
	    $(PNR_RUN) -log build/floorplan/floorplan.log flow/floorplan_compact.tcl
	$(COMPACT_PNR) -log build/floorplan/scan_swap.log flow/scan_swap.tcl
	$(COMPACT_PNR) -log build/floorplan/pdn.log flow/pdn_compact.tcl

$(COMPACT_STAGES)/place/inputs.sha256: FORCE $(COMPACT_FLOORPLAN_DB)
	$(call stamp,$(COMPACT_FLOORPLAN_DB) $(SDC) flow/place.tcl flow/domains.tcl flow/scan_stitch.tcl,$(PNR_VERSION) $(THREADS))

$(COMPACT_PLACE_DEF): $(COMPACT_STAGES)/place/inputs.sha256
	$(COMPACT_PNR) -log build/place/place.log flow/place.tcl

# The spare stage of 1.3, on the compact placement.
$(COMPACT_LAYOUT_STAGES)/place/inputs.sha256: FORCE $(COMPACT_PLACE_DEF) $(COMPACT_LAYOUT_WORK)/.links
	$(call stamp,$(COMPACT_STAGES)/place/$(TOP).odb $(COMPACT_STAGES)/floorplan/$(TOP)_pdn.def $(SDC) flow/spares.tcl \
	    flow/domains.tcl,$(PNR_VERSION) $(THREADS))

$(COMPACT_SPARES_DEF): $(COMPACT_LAYOUT_STAGES)/place/inputs.sha256
	cd $(COMPACT_LAYOUT_WORK) && $(COMPACT_ENV) PLACED_DB=$(CURDIR)/$(COMPACT_STAGES)/place/$(TOP).odb \
	    FLOORPLAN_DEF=$(CURDIR)/$(COMPACT_STAGES)/floorplan/$(TOP)_pdn.def $(PNR_RUN) -log build/place/spares.log flow/spares.tcl
	cp $(COMPACT_STAGES)/place/scan_chains.txt $(COMPACT_LAYOUT_STAGES)/place/

# CLOCK TREE, ROUTING, ECO AND LAYOUT
$(COMPACT_LAYOUT_STAGES)/cts/inputs.sha256: FORCE $(COMPACT_SPARES_DEF)
	$(call stamp,$(COMPACT_LAYOUT_STAGES)/place/$(TOP).odb $(SDC) flow/cts.tcl flow/domains.tcl flow/clock_report.tcl,$(PNR_VERSION) $(THREADS))

$(COMPACT_CTS_DEF): $(COMPACT_LAYOUT_STAGES)/cts/inputs.sha256
	$(COMPACT_LAYOUT_PNR) -log build/cts/cts.log flow/cts.tcl

$(COMPACT_LAYOUT_STAGES)/route/inputs.sha256: FORCE $(COMPACT_CTS_DEF)
	$(call stamp,$(COMPACT_LAYOUT_STAGES)/cts/$(TOP).odb $(SDC) flow/route.tcl flow/domains.tcl flow/clock_report.tcl,$(PNR_VERSION) $(THREADS))

$(COMPACT_ROUTE_DB): $(COMPACT_LAYOUT_STAGES)/route/inputs.sha256
	$(COMPACT_LAYOUT_PNR) -log build/route/route.log flow/route.tcl

# The grade's final ECO: the hold ECO of 1.0, then a design-rule repair of the scan_mode net,
# which every stage holds at 0 and so leaves alone.
$(COMPACT_LAYOUT_STAGES)/eco/inputs.sha256: FORCE $(COMPACT_ROUTE_DB)
	$(call stamp,$(COMPACT_ROUTE_DB) $(SDC) flow/eco.tcl flow/eco_1ghz.tcl flow/domains.tcl flow/clock_report.tcl,$(PNR_VERSION) $(THREADS))

$(COMPACT_FINAL_DEF): $(COMPACT_LAYOUT_STAGES)/eco/inputs.sha256
	$(COMPACT_LAYOUT_PNR) -log build/eco/eco.log flow/eco_1ghz.tcl

$(COMPACT_FINAL_DIR)/inputs.sha256: FORCE $(COMPACT_FINAL_DEF)
	$(call stamp,$(COMPACT_FINAL_DEF) flow/gds.py flow/picture.tcl flow/spare_list.tcl,$(LAYOUT_PYTHON) $(PNR_VERSION))

$(COMPACT_FINAL_GDS): $(COMPACT_FINAL_DIR)/inputs.sha256
	$(LAYOUT_PYTHON) flow/gds.py --def $(COMPACT_FINAL_DEF) --out $@ > $(COMPACT_FINAL_DIR)/gds.log 2>&1 \
	    || { tail -20 $(COMPACT_FINAL_DIR)/gds.log; exit 1; }
	LAYOUT_DEF=$(COMPACT_FINAL_DEF) LAYOUT_IMAGE=$(COMPACT_FINAL_DIR)/$(TOP).png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(COMPACT_FINAL_DIR)/picture.log 2>&1 \
	    || { tail -20 $(COMPACT_FINAL_DIR)/picture.log; exit 1; }
	$(COMPACT_LAYOUT_PNR) -log build/final/spare_list.log flow/spare_list.tcl

.PHONY: compact-src compact-src-bad compact-synth compact-bench compact-floorplan compact-place compact-spares compact-cts compact-route \
	compact-final compact-early compact-check compact-check-bad compact-picture
compact-src: $(COMPACT_DESIGN)
compact-synth: $(COMPACT_SYNTH_NETLIST)
compact-floorplan: $(COMPACT_FLOORPLAN_DB)
compact-place: $(COMPACT_SPARES_DEF)
compact-cts: $(COMPACT_CTS_DEF)
compact-route: $(COMPACT_ROUTE_DB)
compact-final: $(COMPACT_FINAL_GDS)

compact-bench: $(COMPACT_DESIGN)
	$(SIGNOFF) run $(COMPACT_CONFIG) --only lock,design,bench,coverage,mutants --out $(COMPACT)/signoff_bench \
	    | tee $(COMPACT)/bench.log
	grep -q '^SIGNOFF PARTIAL' $(COMPACT)/bench.log

compact-early: $(COMPACT_SPARES_DEF)
	$(SIGNOFF) run $(COMPACT_CONFIG) --early $(COMPACT_SPARES_DEF) --out $(COMPACT)/signoff_early | tee $(COMPACT)/early.log
	grep -q '^SIGNOFF PARTIAL' $(COMPACT)/early.log

# The floorplan check of 1.0 with the spare items of 1.3, held to the compact outline: its own
# die goal and starting utilization, the narrower channels in front of the macro pins, and the
# pin order of 1.1 along each side.
COMPACT_CHECK_ARGS = --floorplan $(COMPACT_STAGES)/floorplan/$(TOP).def --scan-plan $(COMPACT_STAGES)/floorplan/scan_plan.txt \
	--chains $(COMPACT_LAYOUT_STAGES)/place/scan_chains.txt --bump-sources $(COMPACT_STAGES)/floorplan/bump_sources.txt \
	--config $(COMPACT_CONFIG) --spares --utilization 61 --max-placed-utilization 68 --channel-um 12.9 \
	--max-die-um2 19000 --pin-order $(COMPACT_START_PINS)

compact-check: $(COMPACT_SPARES_DEF)
	$(PYTHON) scripts/cell_report.py --netlist $(COMPACT_LAYOUT_STAGES)/place/$(TOP).v --libs $(LAYOUT_CELL_LIBS) \
	    $(MACRO_LIBS) --max-slvt-pct 25 --out $(COMPACT_LAYOUT_STAGES)/place/units.txt
	$(PYTHON) scripts/check_floorplan.py $(COMPACT_CHECK_ARGS) --placed $(COMPACT_SPARES_DEF)

# The same check must fail on a window macro moved into the strip, and on two candidate-stream
# pins that trade places.
compact-check-bad: $(COMPACT_SPARES_DEF)
	@mkdir -p $(COMPACT)/bad
	perl -pe 's/^(\s+- u_core\.u_parse\.u_window\.u_macro\\\[0\\\]\S+ fakeregfile_64x64 \+ \w+ \( \d+ )\d+/$${1}2160/' \
	    $(COMPACT_SPARES_DEF) > $(COMPACT)/bad/macro.def
	perl -0777 -pe 's/(- cand_last .*?PLACED \( )(\d+ \d+)( \).*?- cand_valid .*?PLACED \( )(\d+ \d+)/$$1$$4$$3$$2/s' \
	    $(COMPACT_SPARES_DEF) > $(COMPACT)/bad/pins.def
	@for bad in macro pins; do \
	    if $(PYTHON) scripts/check_floorplan.py $(COMPACT_CHECK_ARGS) --placed $(COMPACT)/bad/$$bad.def \
	        > $(COMPACT)/bad/$$bad.log 2>&1; then echo "the check passed the $$bad fault"; exit 1; fi; \
	    grep '^FAIL' $(COMPACT)/bad/$$bad.log; \
	done

compact-picture: $(COMPACT_FINAL_GDS)
	@mkdir -p doc/images
	$(PYTHON) scripts/unit_picture.py --def $(COMPACT_FINAL_DEF) --out doc/images/bop_engine_compact_units.png
	$(PYTHON) scripts/unit_picture.py --def $(COMPACT_FINAL_DEF) --spares --out doc/images/bop_engine_compact_spares.png

# EQUIVALENCE OF THE COMPACT PART
# The placed and final netlists against the patched RTL.
COMPACT_EQUIV_DIR := $(COMPACT)/equiv
COMPACT_EQUIV_ARGS = --top $(TOP) --libs $(LAYOUT_CELL_LIBS) --macro-libs $(MACRO_LIBS) --stages $(COMPACT_SYNTH_DIR)/stages \
	--threads $(THREADS) --rtl $(COMPACT_RTL_FILES)

$(COMPACT_EQUIV_DIR)/place/pass: $(COMPACT_SPARES_DEF) $(LAYOUT_CELL_LIBS)
	$(EQUIV_PREPARE) $(COMPACT_EQUIV_ARGS) --netlist $(COMPACT_LAYOUT_STAGES)/place/$(TOP).v --dir $(@D)
	cd $$(realpath $(@D)) && $(EQUIV_RUN) job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }
	touch $@

$(COMPACT_EQUIV_DIR)/final/pass: $(COMPACT_FINAL_GDS) $(LAYOUT_CELL_LIBS)
	$(EQUIV_PREPARE) $(COMPACT_EQUIV_ARGS) --netlist $(COMPACT_FINAL_DIR)/$(TOP).v --dir $(@D)
	cd $$(realpath $(@D)) && $(EQUIV_RUN) job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }
	touch $@

.PHONY: compact-equiv-place compact-equiv-final compact-check-final compact-views compact-check-views
compact-equiv-place: $(COMPACT_EQUIV_DIR)/place/pass
compact-equiv-final: $(COMPACT_EQUIV_DIR)/final/pass

# The final-netlist checks of 1.0 on the compact layout, with the bench of the patched copy.
compact-check-final: $(COMPACT_FINAL_GDS) $(CHECK_DIR)/cells.v
	$(MAKE) --no-print-directory check-final CHECK_NETLIST=$(COMPACT_FINAL_DIR)/$(TOP).v CHECK_DEF=$(COMPACT_FINAL_DEF) \
	    SCAN_CHAINS=$(COMPACT_LAYOUT_STAGES)/place/scan_chains.txt SIM_SITES=$(COMPACT)/final_checks/sites.svh \
	    CHECK_DIR=$(COMPACT)/final_checks CELL_MODELS="$(CELL_MODELS)" CONFIG=$(COMPACT_CONFIG) \
	    FINAL_BENCH=$(COMPACT_SRC)/tests/final/final_tb.sv SIGNOFF_OUT=$(COMPACT)/signoff IR_IMAGES=$(COMPACT)/images

# The hand-off views by the targets of 1.0. The abstract has its own outline and pin places, so
# its check holds the pins of each side to the order of the 1.1 abstract instead.
COMPACT_VIEW_VARS = VIEW_LAYOUT=$(COMPACT_FINAL_DIR) VIEW_DIR=$(COMPACT)/views VIEW_CONFIG=$(COMPACT_CONFIG)

compact-views: $(COMPACT_FINAL_GDS)
	$(MAKE) --no-print-directory views $(COMPACT_VIEW_VARS)

compact-check-views: compact-views eco-views
	@status=0; $(MAKE) --no-print-directory check-views $(COMPACT_VIEW_VARS) || status=1; \
	$(PYTHON) scripts/compare_abstracts.py --reference $(ECO_BUILD)/views/$(TOP).lef --lef $(COMPACT)/views/$(TOP).lef \
	    --order-only || status=1; \
	exit $$status

# RELEASE 1.6: THE 1 GHZ GRADE OF THE COMPACT PART
# The function of 1.5 for the grade's 1.0 ns clock, on the die, pins, strip and bumps of 1.5. A
# copy of the frozen sources takes the bad_index patch, the grade's patch and the table_cut patch,
# each with no fuzz, and is synthesized with the grade's constraints and synthesis-only file. The
# layout runs the compact part's floorplan, macro plan, pins and grid and the shared stages of
# 1.0 to 1.5 in work folders of its own. Every difference that 1.6 needs in those scripts is read
# from flow/compact_1ghz.tcl, whose absence gives the output of the earlier releases.
C1G := build/compact_1ghz
C1G_SRC := $(C1G)/src
C1G_CONFIG := signoff/$(TOP)_compact_1ghz.toml
C1G_DESIGN := $(C1G)/design.json
C1G_SYNTH_DIR := $(C1G)/synth
C1G_SYNTH_NETLIST := $(C1G_SYNTH_DIR)/$(TOP).v
C1G_SETTINGS := flow/compact_1ghz.tcl

$(C1G)/src.sha256: FORCE
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCH) $(GRADE_PATCH) $(TC_PATCH) scripts/eco_design.py,)

$(C1G_DESIGN): $(C1G)/src.sha256
	$(call apply_exactly,$(C1G_SRC),$(ECO_PATCH) $(GRADE_PATCH) $(TC_PATCH))
	$(PYTHON) scripts/eco_design.py --design $(C1G_SRC)/design.json --root $(C1G_SRC) --out $@

C1G_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(C1G_DESIGN)"))["files"]))' 2>/dev/null)

$(C1G_SYNTH_DIR)/inputs.sha256: FORCE $(C1G_DESIGN) $(CELL_LIBS) $(MACRO_LIBS)
	$(call stamp,$(C1G_DESIGN) $(C1G_RTL_FILES) $(GRADE_SDC) $(GRADE_SYNTH_SDC) $(SYNTH_SCRIPT) tools/tools.mk \
	    $(CELL_LIBS) $(MACRO_LIBS),$(SYNTH_VERSION) $(THREADS))

$(C1G_SYNTH_NETLIST): $(C1G_SYNTH_DIR)/inputs.sha256
	SYNTH_OUT=$(C1G_SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_SDC=$(GRADE_SYNTH_SDC) THREADS=$(THREADS) \
	SYNTH_CELL_LIBS="$(CELL_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" RTL_FILES="$(C1G_RTL_FILES)" \
	$(SYNTH_RUN) > $(C1G_SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(C1G_SYNTH_DIR)/synth.log; exit 1; }
	$(PYTHON) scripts/cell_report.py --netlist $@ --libs $(CELL_LIBS) $(MACRO_LIBS) --max-slvt-pct 25 \
	    --out $(C1G_SYNTH_DIR)/units.txt

# FLOORPLAN AND PLACEMENT
C1G_WORK := $(C1G)/pnr
C1G_STAGES := $(C1G_WORK)/build
C1G_LAYOUT_WORK := $(C1G)/layout
C1G_LAYOUT_STAGES := $(C1G_LAYOUT_WORK)/build
C1G_ENV = THREADS=$(THREADS) PYTHON=$(PYTHON) SDC_FILE=$(GRADE_SDC) LAYOUT_SETTINGS=$(CURDIR)/$(C1G_SETTINGS)
C1G_PNR = cd $(C1G_WORK) && $(C1G_ENV) $(PNR_RUN)
C1G_LAYOUT_PNR = cd $(C1G_LAYOUT_WORK) && $(C1G_ENV) $(PNR_RUN)
C1G_FLOORPLAN_DB := $(C1G_STAGES)/floorplan/$(TOP)_pdn.odb
C1G_PLACE_DEF := $(C1G_STAGES)/place/$(TOP).def
C1G_SPARES_DEF := $(C1G_LAYOUT_STAGES)/place/$(TOP).def
C1G_CTS_DEF := $(C1G_LAYOUT_STAGES)/cts/$(TOP).def
C1G_ROUTE_DB := $(C1G_LAYOUT_STAGES)/route/$(TOP)_filled.odb
C1G_FINAL_DIR := $(C1G_LAYOUT_STAGES)/final
C1G_FINAL_DEF := $(C1G_FINAL_DIR)/$(TOP).def
C1G_FINAL_GDS := $(C1G_FINAL_DIR)/$(TOP).gds

$(C1G_WORK)/.links $(C1G_LAYOUT_WORK)/.links:
	mkdir -p $(@D)/build/floorplan $(@D)/build/place $(@D)/build/cts $(@D)/build/route $(@D)/build/eco $(@D)/build/final
	for folder in flow scripts constraints; do ln -sfn $(CURDIR)/$$folder $(@D)/$$folder; done
	touch $@

$(C1G_STAGES)/floorplan/inputs.sha256: FORCE $(C1G_SYNTH_NETLIST) $(C1G_WORK)/.links
	$(call stamp,$(C1G_SYNTH_NETLIST) $(GRADE_SDC) $(COMPACT_FLOORPLAN_SCRIPTS) $(C1G_SETTINGS),$(PNR_VERSION) $(THREADS))

$(C1G_FLOORPLAN_DB): $(C1G_STAGES)/floorplan/inputs.sha256
	cd $(C1G_WORK) && $(C1G_ENV) NETLIST=$(CURDIR)/$(C1G_SYNTH_NETLIST) START_PINS=$(CURDIR)/$(COMPACT_START_PINS) \
	    $(PNR_RUN) -log build/floorplan/floorplan.log flow/floorplan_compact.tcl
	$(C1G_PNR) -log build/floorplan/scan_swap.log flow/scan_swap.tcl
	$(C1G_PNR) -log build/floorplan/pdn.log flow/pdn_compact.tcl

$(C1G_STAGES)/place/inputs.sha256: FORCE $(C1G_FLOORPLAN_DB)
	$(call stamp,$(C1G_FLOORPLAN_DB) $(GRADE_SDC) flow/place.tcl flow/domains.tcl flow/scan_stitch.tcl $(C1G_SETTINGS),$(PNR_VERSION) $(THREADS))

$(C1G_PLACE_DEF): $(C1G_STAGES)/place/inputs.sha256
	$(C1G_PNR) -log build/place/place.log flow/place.tcl

$(C1G_LAYOUT_STAGES)/place/inputs.sha256: FORCE $(C1G_PLACE_DEF) $(C1G_LAYOUT_WORK)/.links
	$(call stamp,$(C1G_STAGES)/place/$(TOP).odb $(C1G_STAGES)/floorplan/$(TOP)_pdn.def $(GRADE_SDC) flow/spares.tcl \
	    flow/domains.tcl $(C1G_SETTINGS),$(PNR_VERSION) $(THREADS))

$(C1G_SPARES_DEF): $(C1G_LAYOUT_STAGES)/place/inputs.sha256
	cd $(C1G_LAYOUT_WORK) && $(C1G_ENV) PLACED_DB=$(CURDIR)/$(C1G_STAGES)/place/$(TOP).odb \
	    FLOORPLAN_DEF=$(CURDIR)/$(C1G_STAGES)/floorplan/$(TOP)_pdn.def $(PNR_RUN) -log build/place/spares.log flow/spares.tcl
	cp $(C1G_STAGES)/place/scan_chains.txt $(C1G_LAYOUT_STAGES)/place/

# CLOCK TREE, ROUTING, ECO AND LAYOUT
$(C1G_LAYOUT_STAGES)/cts/inputs.sha256: FORCE $(C1G_SPARES_DEF)
	$(call stamp,$(C1G_LAYOUT_STAGES)/place/$(TOP).odb $(GRADE_SDC) flow/cts.tcl flow/domains.tcl flow/clock_report.tcl \
	    $(C1G_SETTINGS),$(PNR_VERSION) $(THREADS))

$(C1G_CTS_DEF): $(C1G_LAYOUT_STAGES)/cts/inputs.sha256
	$(C1G_LAYOUT_PNR) -log build/cts/cts.log flow/cts.tcl

$(C1G_LAYOUT_STAGES)/route/inputs.sha256: FORCE $(C1G_CTS_DEF)
	$(call stamp,$(C1G_LAYOUT_STAGES)/cts/$(TOP).odb $(GRADE_SDC) flow/route.tcl flow/domains.tcl flow/clock_report.tcl \
	    $(C1G_SETTINGS),$(PNR_VERSION) $(THREADS))

$(C1G_ROUTE_DB): $(C1G_LAYOUT_STAGES)/route/inputs.sha256
	$(C1G_LAYOUT_PNR) -log build/route/route.log flow/route.tcl

$(C1G_LAYOUT_STAGES)/eco/inputs.sha256: FORCE $(C1G_ROUTE_DB)
	$(call stamp,$(C1G_ROUTE_DB) $(GRADE_SDC) flow/eco.tcl flow/eco_1ghz.tcl flow/domains.tcl flow/clock_report.tcl \
	    $(C1G_SETTINGS),$(PNR_VERSION) $(THREADS))

$(C1G_FINAL_DEF): $(C1G_LAYOUT_STAGES)/eco/inputs.sha256
	$(C1G_LAYOUT_PNR) -log build/eco/eco.log flow/eco_1ghz.tcl

$(C1G_FINAL_DIR)/inputs.sha256: FORCE $(C1G_FINAL_DEF)
	$(call stamp,$(C1G_FINAL_DEF) flow/gds.py flow/picture.tcl flow/spare_list.tcl,$(LAYOUT_PYTHON) $(PNR_VERSION))

$(C1G_FINAL_GDS): $(C1G_FINAL_DIR)/inputs.sha256
	$(LAYOUT_PYTHON) flow/gds.py --def $(C1G_FINAL_DEF) --out $@ > $(C1G_FINAL_DIR)/gds.log 2>&1 \
	    || { tail -20 $(C1G_FINAL_DIR)/gds.log; exit 1; }
	LAYOUT_DEF=$(C1G_FINAL_DEF) LAYOUT_IMAGE=$(C1G_FINAL_DIR)/$(TOP).png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(C1G_FINAL_DIR)/picture.log 2>&1 \
	    || { tail -20 $(C1G_FINAL_DIR)/picture.log; exit 1; }
	$(C1G_LAYOUT_PNR) -log build/final/spare_list.log flow/spare_list.tcl

.PHONY: compact-1ghz-src compact-1ghz-synth compact-1ghz-bench compact-1ghz-floorplan compact-1ghz-place \
	compact-1ghz-cts compact-1ghz-route compact-1ghz-final compact-1ghz-early compact-1ghz-baseline \
	compact-1ghz-drop-sizing
compact-1ghz-src: $(C1G_DESIGN)
compact-1ghz-synth: $(C1G_SYNTH_NETLIST)
compact-1ghz-floorplan: $(C1G_FLOORPLAN_DB)
compact-1ghz-place: $(C1G_SPARES_DEF)
compact-1ghz-cts: $(C1G_CTS_DEF)
compact-1ghz-route: $(C1G_ROUTE_DB)
compact-1ghz-final: $(C1G_FINAL_GDS)

compact-1ghz-bench: $(C1G_DESIGN)
	$(SIGNOFF) run $(C1G_CONFIG) --only lock,design,bench,coverage,mutants --out $(C1G)/signoff_bench \
	    | tee $(C1G)/bench.log
	grep -q '^SIGNOFF PARTIAL' $(C1G)/bench.log

# The 1.5 layout timed at the grade's period and port budgets, every failing endpoint listed by
# unit and path class, and its static drop with the grade's macro power and workload.
compact-1ghz-baseline: $(COMPACT_FINAL_GDS) $(C1G_DESIGN)
	$(SIGNOFF) run $(C1G_CONFIG) -D build=$(COMPACT) -D layout=$(COMPACT_FINAL_DIR) --only slack,clocks \
	    --out $(C1G)/baseline > $(C1G)/baseline.log 2>&1 || true
	$(PYTHON) scripts/endpoint_classes.py --sta $(C1G)/baseline/timing/func/SS/sta.tsv --out $(C1G)/baseline/classes.txt

compact-1ghz-drop-sizing: $(COMPACT_FINAL_GDS) $(C1G_DESIGN)
	$(SIGNOFF) run $(C1G_CONFIG) -D layout=$(COMPACT_FINAL_DIR) --only power,ir --out $(C1G)/drop_sizing \
	    > $(C1G)/drop_sizing.log 2>&1 || true
	grep -E '^(PASS|FAIL|ERROR)|drop|note' $(C1G)/drop_sizing.log

# CONGESTION MAP
# The router's own capacity and usage of every gcell on M2 to M7 after a global route of the
# placed layout, drawn with the macros and the strip. The placed layout of 1.5 is mapped the
# same way for comparison.
C1G_CONGESTION := $(C1G)/congestion_place
C1G_CONGESTION_1_5 := $(C1G)/congestion_1_5

$(C1G_CONGESTION)/inputs.sha256: FORCE $(C1G_SPARES_DEF)
	$(call stamp,$(C1G_LAYOUT_STAGES)/place/$(TOP).odb $(GRADE_SDC) flow/congestion.tcl,$(PNR_VERSION) $(THREADS))

$(C1G_CONGESTION)/gcells.tsv: $(C1G_CONGESTION)/inputs.sha256
	cd $(C1G_LAYOUT_WORK) && $(C1G_ENV) CONGESTION_DB=$(CURDIR)/$(C1G_LAYOUT_STAGES)/place/$(TOP).odb \
	    CONGESTION_OUT=$(CURDIR)/$(@D) $(PNR_RUN) -log $(CURDIR)/$(@D)/congestion.log flow/congestion.tcl

$(C1G_CONGESTION)/congestion.png: $(C1G_CONGESTION)/gcells.tsv scripts/congestion_picture.py
	$(PYTHON) scripts/congestion_picture.py --tiles $< --def $(C1G_SPARES_DEF) --label "release 1.6 placed" --out $@

$(C1G_CONGESTION_1_5)/inputs.sha256: FORCE $(COMPACT_SPARES_DEF)
	$(call stamp,$(COMPACT_LAYOUT_STAGES)/place/$(TOP).odb $(SDC) flow/congestion.tcl,$(PNR_VERSION) $(THREADS))

$(C1G_CONGESTION_1_5)/gcells.tsv: $(C1G_CONGESTION_1_5)/inputs.sha256
	cd $(COMPACT_LAYOUT_WORK) && $(COMPACT_ENV) CONGESTION_DB=$(CURDIR)/$(COMPACT_LAYOUT_STAGES)/place/$(TOP).odb \
	    CONGESTION_OUT=$(CURDIR)/$(@D) $(PNR_RUN) -log $(CURDIR)/$(@D)/congestion.log flow/congestion.tcl

$(C1G_CONGESTION_1_5)/congestion.png: $(C1G_CONGESTION_1_5)/gcells.tsv scripts/congestion_picture.py
	$(PYTHON) scripts/congestion_picture.py --tiles $< --def $(COMPACT_SPARES_DEF) --label "release 1.5 placed" --out $@

.PHONY: compact-1ghz-congestion compact-1ghz-congestion-1-5 compact-1ghz-congestion-bad compact-1ghz-port-registers
compact-1ghz-congestion: $(C1G_CONGESTION)/congestion.png
	cat $(C1G_CONGESTION)/summary.txt

compact-1ghz-congestion-1-5: $(C1G_CONGESTION_1_5)/congestion.png
	cat $(C1G_CONGESTION_1_5)/summary.txt

# The picture must refuse a table with its header alone and one cut off inside a line.
compact-1ghz-congestion-bad: $(C1G_CONGESTION)/gcells.tsv
	@mkdir -p $(C1G_CONGESTION)/bad
	head -1 $< > $(C1G_CONGESTION)/bad/empty.tsv
	head -c 100000 $< > $(C1G_CONGESTION)/bad/truncated.tsv
	@for bad in empty truncated; do \
	    if $(PYTHON) scripts/congestion_picture.py --tiles $(C1G_CONGESTION)/bad/$$bad.tsv --def $(C1G_SPARES_DEF) \
	        --label $$bad --out $(C1G_CONGESTION)/bad/$$bad.png > $(C1G_CONGESTION)/bad/$$bad.log 2>&1; then \
	        echo "the picture took the $$bad table"; exit 1; fi; \
	    grep '^FAIL' $(C1G_CONGESTION)/bad/$$bad.log; \
	done

# PORT REGISTERS BY CLASS
# Each port-register class of the 1.6 layout from the mean clk arrival at SS, TT and FF, on the
# parasitics that its sign-off run extracted. C1G_SIGNOFF names that run's folder.
C1G_SIGNOFF ?= build/signoff/$(TOP)_compact_1ghz
C1G_PORT_BOUND_PS := 50

compact-1ghz-port-registers: $(C1G_FINAL_GDS)
	$(PYTHON) scripts/port_register_report.py --layout $(C1G_FINAL_DIR)/$(TOP).odb \
	    --parasitics $(C1G_SIGNOFF)/parasitics --sdc $(GRADE_SDC) --platform $(FLOW_HOME)/platforms/asap7 \
	    --chains $(C1G_LAYOUT_STAGES)/place/scan_chains.txt --pnr-command "$(PNR_RUN)" \
	    --bound-ps $(C1G_PORT_BOUND_PS) --out $(C1G)/port_registers

# The floorplan check of 1.5, with the die, core rows, strip, pins and bump feed points held
# equal to those of the 1.5 placement.
C1G_CHECK_ARGS = --floorplan $(C1G_STAGES)/floorplan/$(TOP).def --scan-plan $(C1G_STAGES)/floorplan/scan_plan.txt \
	--chains $(C1G_LAYOUT_STAGES)/place/scan_chains.txt --bump-sources $(C1G_STAGES)/floorplan/bump_sources.txt \
	--config $(C1G_CONFIG) --spares --utilization 61 --max-placed-utilization 68 --channel-um 12.9 \
	--max-die-um2 19000 --pin-order $(COMPACT_START_PINS) --same-as $(COMPACT_SPARES_DEF)

.PHONY: compact-1ghz-check compact-1ghz-check-bad
compact-1ghz-check: $(C1G_SPARES_DEF) $(COMPACT_SPARES_DEF)
	$(PYTHON) scripts/cell_report.py --netlist $(C1G_LAYOUT_STAGES)/place/$(TOP).v --libs $(LAYOUT_CELL_LIBS) \
	    $(MACRO_LIBS) --max-slvt-pct 25 --out $(C1G_LAYOUT_STAGES)/place/units.txt
	$(PYTHON) scripts/check_floorplan.py $(C1G_CHECK_ARGS) --same-bumps $(COMPACT_STAGES)/floorplan/bump_sources.txt \
	    --placed $(C1G_SPARES_DEF)

# The same check must fail on a copy with seq_valid one track along its edge, and on a bump
# listing of 1.5 with one feed point left out.
compact-1ghz-check-bad: $(C1G_SPARES_DEF) $(COMPACT_SPARES_DEF)
	@mkdir -p $(C1G)/bad
	perl -0777 -pe 's/(- seq_valid .*?PLACED \( \d+ )(\d+)/$$1.($$2 + 72)/se' $(C1G_SPARES_DEF) > $(C1G)/bad/pin.def
	tail -n +2 $(COMPACT_STAGES)/floorplan/bump_sources.txt > $(C1G)/bad/bump_sources.txt
	@if $(PYTHON) scripts/check_floorplan.py $(C1G_CHECK_ARGS) --same-bumps $(COMPACT_STAGES)/floorplan/bump_sources.txt \
	    --placed $(C1G)/bad/pin.def > $(C1G)/bad/pin.log 2>&1; then echo "the check passed a moved pin"; exit 1; fi
	grep '^FAIL' $(C1G)/bad/pin.log
	@if $(PYTHON) scripts/check_floorplan.py $(C1G_CHECK_ARGS) --same-bumps $(C1G)/bad/bump_sources.txt \
	    --placed $(C1G_SPARES_DEF) > $(C1G)/bad/bumps.log 2>&1; then echo "the check passed a changed bump"; exit 1; fi
	grep '^FAIL' $(C1G)/bad/bumps.log

# Hold buffers of 1.1, 1.5 and this grade, counted by the endpoints that each chain serves.
.PHONY: compact-1ghz-hold-trace
compact-1ghz-hold-trace: $(C1G_FINAL_GDS) $(COMPACT_FINAL_GDS) $(ECO_FINAL_GDS)
	$(PYTHON) scripts/hold_trace.py --netlist 1.1=$(ECO_FINAL_DIR)/$(TOP).v --netlist 1.5=$(COMPACT_FINAL_DIR)/$(TOP).v \
	    --netlist 1.6=$(C1G_FINAL_DIR)/$(TOP).v --out $(C1G)/hold_trace.txt

compact-1ghz-early: $(C1G_SPARES_DEF)
	$(SIGNOFF) run $(C1G_CONFIG) --early $(C1G_SPARES_DEF) --out $(C1G)/signoff_early | tee $(C1G)/early.log
	grep -q '^SIGNOFF PARTIAL' $(C1G)/early.log

# EQUIVALENCE, FINAL CHECKS AND VIEWS OF THE COMPACT GRADE
# The placed and final netlists against the patched RTL.
C1G_EQUIV_DIR := $(C1G)/equiv
C1G_EQUIV_ARGS = --top $(TOP) --libs $(LAYOUT_CELL_LIBS) --macro-libs $(MACRO_LIBS) --stages $(C1G_SYNTH_DIR)/stages \
	--threads $(THREADS) --rtl $(C1G_RTL_FILES)

$(C1G_EQUIV_DIR)/place/pass: $(C1G_SPARES_DEF) $(LAYOUT_CELL_LIBS)
	$(EQUIV_PREPARE) $(C1G_EQUIV_ARGS) --netlist $(C1G_LAYOUT_STAGES)/place/$(TOP).v --dir $(@D)
	cd $$(realpath $(@D)) && $(EQUIV_RUN) job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }
	touch $@

$(C1G_EQUIV_DIR)/final/pass: $(C1G_FINAL_GDS) $(LAYOUT_CELL_LIBS)
	$(EQUIV_PREPARE) $(C1G_EQUIV_ARGS) --netlist $(C1G_FINAL_DIR)/$(TOP).v --dir $(@D)
	cd $$(realpath $(@D)) && $(EQUIV_RUN) job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }
	touch $@

.PHONY: compact-1ghz-equiv-place compact-1ghz-equiv-final compact-1ghz-check-final compact-1ghz-views \
	compact-1ghz-check-views compact-1ghz-picture
compact-1ghz-equiv-place: $(C1G_EQUIV_DIR)/place/pass
compact-1ghz-equiv-final: $(C1G_EQUIV_DIR)/final/pass

# The final-netlist checks of 1.0 on the compact grade's layout at its own clock.
compact-1ghz-check-final: $(C1G_FINAL_GDS) $(CHECK_DIR)/cells.v
	$(MAKE) --no-print-directory check-final CHECK_NETLIST=$(C1G_FINAL_DIR)/$(TOP).v CHECK_DEF=$(C1G_FINAL_DEF) \
	    SCAN_CHAINS=$(C1G_LAYOUT_STAGES)/place/scan_chains.txt SIM_SITES=$(C1G)/final_checks/sites.svh \
	    CHECK_DIR=$(C1G)/final_checks CELL_MODELS="$(CELL_MODELS)" CONFIG=$(C1G_CONFIG) SDC=$(GRADE_SDC) \
	    CHECK_CLOCK=clk_ns=1.0 FINAL_BENCH=$(C1G_SRC)/tests/final/final_tb.sv SIGNOFF_OUT=$(C1G)/signoff \
	    IR_IMAGES=$(C1G)/images

# The hand-off views by the targets of 1.0. The abstract's outline and pins must equal those of 1.5.
C1G_VIEW_VARS = VIEW_LAYOUT=$(C1G_FINAL_DIR) VIEW_DIR=$(C1G)/views VIEW_CONFIG=$(C1G_CONFIG) SDC=$(GRADE_SDC)

compact-1ghz-views: $(C1G_FINAL_GDS)
	$(MAKE) --no-print-directory views $(C1G_VIEW_VARS)

compact-1ghz-check-views: compact-1ghz-views compact-views
	@status=0; $(MAKE) --no-print-directory check-views $(C1G_VIEW_VARS) || status=1; \
	$(PYTHON) scripts/compare_abstracts.py --reference $(COMPACT)/views/$(TOP).lef --lef $(C1G)/views/$(TOP).lef \
	    || status=1; \
	exit $$status

compact-1ghz-picture: $(C1G_FINAL_GDS) $(C1G_CONGESTION)/congestion.png
	@mkdir -p doc/images
	$(PYTHON) scripts/unit_picture.py --def $(C1G_FINAL_DEF) --out doc/images/bop_engine_compact_1ghz_units.png
	$(PYTHON) scripts/unit_picture.py --def $(C1G_FINAL_DEF) --spares --out doc/images/bop_engine_compact_1ghz_spares.png
	cp $(C1G_CONGESTION)/congestion.png doc/images/bop_engine_compact_1ghz_congestion.png
	$(PYTHON) scripts/ir_maps.py --ir $(C1G_SIGNOFF)/ir --def $(C1G_FINAL_DEF) --limit-pct 2.4 --images $(C1G)/ir_maps \
	    --out $(C1G)/ir_maps/ir.txt
	for rail in vdd_sw vdd_ao; do cp $(C1G)/ir_maps/ir_$$rail.png doc/images/ir_compact_1ghz_$$rail.png; done

# RELEASE 1.7: WORKLOAD POWER OF THE COMPACT 1 GHZ GRADE
# Release 1.6 with its workload power recovered, on the die, pins, strip, bumps and grid of 1.6.
# The sources of 1.6 take eco/low_power.patch last, with no fuzz: a read gate and a write gate
# for each window macro, a gate for the code price tables and one for the traceback FIFO slots.
# The layout runs the stages of 1.6 in work folders of its own, and every difference is read from
# flow/low_power.tcl, which sources the settings of 1.6 first.
LP := build/low_power
LP_SRC := $(LP)/src
LP_CONFIG := signoff/$(TOP)_compact_1ghz_low_power.toml
LP_DESIGN := $(LP)/design.json
LP_SYNTH_DIR := $(LP)/synth
LP_SYNTH_NETLIST := $(LP_SYNTH_DIR)/$(TOP).v
LP_PATCH := eco/low_power.patch
LP_SETTINGS := flow/low_power.tcl
LP_SETTINGS_FILES := $(LP_SETTINGS) $(C1G_SETTINGS)

$(LP)/src.sha256: FORCE
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCH) $(GRADE_PATCH) $(TC_PATCH) $(LP_PATCH) scripts/eco_design.py,)

$(LP_DESIGN): $(LP)/src.sha256
	$(call apply_exactly,$(LP_SRC),$(ECO_PATCH) $(GRADE_PATCH) $(TC_PATCH) $(LP_PATCH))
	$(PYTHON) scripts/eco_design.py --design $(LP_SRC)/design.json --root $(LP_SRC) --out $@

LP_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(LP_DESIGN)"))["files"]))' 2>/dev/null)

$(LP_SYNTH_DIR)/inputs.sha256: FORCE $(LP_DESIGN) $(CELL_LIBS) $(MACRO_LIBS)
	$(call stamp,$(LP_DESIGN) $(LP_RTL_FILES) $(GRADE_SDC) $(GRADE_SYNTH_SDC) $(SYNTH_SCRIPT) tools/tools.mk \
	    $(CELL_LIBS) $(MACRO_LIBS),$(SYNTH_VERSION) $(THREADS))

$(LP_SYNTH_NETLIST): $(LP_SYNTH_DIR)/inputs.sha256
	SYNTH_OUT=$(LP_SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_SDC=$(GRADE_SYNTH_SDC) THREADS=$(THREADS) \
	SYNTH_CELL_LIBS="$(CELL_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" RTL_FILES="$(LP_RTL_FILES)" \
	$(SYNTH_RUN) > $(LP_SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(LP_SYNTH_DIR)/synth.log; exit 1; }
	$(PYTHON) scripts/cell_report.py --netlist $@ --libs $(CELL_LIBS) $(MACRO_LIBS) --max-slvt-pct 25 \
	    --out $(LP_SYNTH_DIR)/units.txt

# FLOORPLAN AND PLACEMENT
LP_WORK := $(LP)/pnr
LP_STAGES := $(LP_WORK)/build
LP_LAYOUT_WORK := $(LP)/layout
LP_LAYOUT_STAGES := $(LP_LAYOUT_WORK)/build
LP_ENV = THREADS=$(THREADS) PYTHON=$(PYTHON) SDC_FILE=$(GRADE_SDC) LAYOUT_SETTINGS=$(CURDIR)/$(LP_SETTINGS)
LP_PNR = cd $(LP_WORK) && $(LP_ENV) $(PNR_RUN)
LP_LAYOUT_PNR = cd $(LP_LAYOUT_WORK) && $(LP_ENV) $(PNR_RUN)
LP_FLOORPLAN_DB := $(LP_STAGES)/floorplan/$(TOP)_pdn.odb
LP_PLACE_DEF := $(LP_STAGES)/place/$(TOP).def
LP_SPARES_DEF := $(LP_LAYOUT_STAGES)/place/$(TOP).def
LP_CTS_DEF := $(LP_LAYOUT_STAGES)/cts/$(TOP).def
LP_ROUTE_DB := $(LP_LAYOUT_STAGES)/route/$(TOP)_filled.odb
LP_FINAL_DIR := $(LP_LAYOUT_STAGES)/final
LP_FINAL_DEF := $(LP_FINAL_DIR)/$(TOP).def
LP_FINAL_GDS := $(LP_FINAL_DIR)/$(TOP).gds

$(LP_WORK)/.links $(LP_LAYOUT_WORK)/.links:
	mkdir -p $(@D)/build/floorplan $(@D)/build/place $(@D)/build/cts $(@D)/build/route $(@D)/build/eco $(@D)/build/final
	for folder in flow scripts constraints; do ln -sfn $(CURDIR)/$$folder $(@D)/$$folder; done
	touch $@

$(LP_STAGES)/floorplan/inputs.sha256: FORCE $(LP_SYNTH_NETLIST) $(LP_WORK)/.links
	$(call stamp,$(LP_SYNTH_NETLIST) $(GRADE_SDC) $(COMPACT_FLOORPLAN_SCRIPTS) $(LP_SETTINGS_FILES),$(PNR_VERSION) $(THREADS))

$(LP_FLOORPLAN_DB): $(LP_STAGES)/floorplan/inputs.sha256
	cd $(LP_WORK) && $(LP_ENV) NETLIST=$(CURDIR)/$(LP_SYNTH_NETLIST) START_PINS=$(CURDIR)/$(COMPACT_START_PINS) \
	    $(PNR_RUN) -log build/floorplan/floorplan.log flow/floorplan_compact.tcl
	$(LP_PNR) -log build/floorplan/scan_swap.log flow/scan_swap.tcl
	$(LP_PNR) -log build/floorplan/pdn.log flow/pdn_compact.tcl

$(LP_STAGES)/place/inputs.sha256: FORCE $(LP_FLOORPLAN_DB)
	$(call stamp,$(LP_FLOORPLAN_DB) $(GRADE_SDC) flow/place.tcl flow/domains.tcl flow/scan_stitch.tcl \
	    $(LP_SETTINGS_FILES),$(PNR_VERSION) $(THREADS))

$(LP_PLACE_DEF): $(LP_STAGES)/place/inputs.sha256
	$(LP_PNR) -log build/place/place.log flow/place.tcl

$(LP_LAYOUT_STAGES)/place/inputs.sha256: FORCE $(LP_PLACE_DEF) $(LP_LAYOUT_WORK)/.links
	$(call stamp,$(LP_STAGES)/place/$(TOP).odb $(LP_STAGES)/floorplan/$(TOP)_pdn.def $(GRADE_SDC) flow/spares.tcl \
	    flow/domains.tcl $(LP_SETTINGS_FILES),$(PNR_VERSION) $(THREADS))

$(LP_SPARES_DEF): $(LP_LAYOUT_STAGES)/place/inputs.sha256
	cd $(LP_LAYOUT_WORK) && $(LP_ENV) PLACED_DB=$(CURDIR)/$(LP_STAGES)/place/$(TOP).odb \
	    FLOORPLAN_DEF=$(CURDIR)/$(LP_STAGES)/floorplan/$(TOP)_pdn.def $(PNR_RUN) -log build/place/spares.log flow/spares.tcl
	cp $(LP_STAGES)/place/scan_chains.txt $(LP_LAYOUT_STAGES)/place/

# CLOCK TREE, ROUTING, ECO AND LAYOUT
$(LP_LAYOUT_STAGES)/cts/inputs.sha256: FORCE $(LP_SPARES_DEF)
	$(call stamp,$(LP_LAYOUT_STAGES)/place/$(TOP).odb $(GRADE_SDC) flow/cts.tcl flow/domains.tcl flow/clock_report.tcl \
	    $(LP_SETTINGS_FILES),$(PNR_VERSION) $(THREADS))

$(LP_CTS_DEF): $(LP_LAYOUT_STAGES)/cts/inputs.sha256
	$(LP_LAYOUT_PNR) -log build/cts/cts.log flow/cts.tcl

$(LP_LAYOUT_STAGES)/route/inputs.sha256: FORCE $(LP_CTS_DEF)
	$(call stamp,$(LP_LAYOUT_STAGES)/cts/$(TOP).odb $(GRADE_SDC) flow/route.tcl flow/domains.tcl flow/clock_report.tcl \
	    $(LP_SETTINGS_FILES),$(PNR_VERSION) $(THREADS))

$(LP_ROUTE_DB): $(LP_LAYOUT_STAGES)/route/inputs.sha256
	$(LP_LAYOUT_PNR) -log build/route/route.log flow/route.tcl

$(LP_LAYOUT_STAGES)/eco/inputs.sha256: FORCE $(LP_ROUTE_DB)
	$(call stamp,$(LP_ROUTE_DB) $(GRADE_SDC) flow/eco.tcl flow/eco_1ghz.tcl flow/domains.tcl flow/clock_report.tcl \
	    $(LP_SETTINGS_FILES),$(PNR_VERSION) $(THREADS))

$(LP_FINAL_DEF): $(LP_LAYOUT_STAGES)/eco/inputs.sha256
	$(LP_LAYOUT_PNR) -log build/eco/eco.log flow/eco_1ghz.tcl

$(LP_FINAL_DIR)/inputs.sha256: FORCE $(LP_FINAL_DEF)
	$(call stamp,$(LP_FINAL_DEF) flow/gds.py flow/picture.tcl flow/spare_list.tcl,$(LAYOUT_PYTHON) $(PNR_VERSION))

$(LP_FINAL_GDS): $(LP_FINAL_DIR)/inputs.sha256
	$(LAYOUT_PYTHON) flow/gds.py --def $(LP_FINAL_DEF) --out $@ > $(LP_FINAL_DIR)/gds.log 2>&1 \
	    || { tail -20 $(LP_FINAL_DIR)/gds.log; exit 1; }
	LAYOUT_DEF=$(LP_FINAL_DEF) LAYOUT_IMAGE=$(LP_FINAL_DIR)/$(TOP).png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(LP_FINAL_DIR)/picture.log 2>&1 \
	    || { tail -20 $(LP_FINAL_DIR)/picture.log; exit 1; }
	$(LP_LAYOUT_PNR) -log build/final/spare_list.log flow/spare_list.tcl

.PHONY: low-power-src low-power-synth low-power-bench low-power-floorplan low-power-place low-power-cts \
	low-power-route low-power-final low-power-early
low-power-src: $(LP_DESIGN)
low-power-synth: $(LP_SYNTH_NETLIST)
low-power-floorplan: $(LP_FLOORPLAN_DB)
low-power-place: $(LP_SPARES_DEF)
low-power-cts: $(LP_CTS_DEF)
low-power-route: $(LP_ROUTE_DB)
low-power-final: $(LP_FINAL_GDS)

low-power-bench: $(LP_DESIGN)
	$(SIGNOFF) run $(LP_CONFIG) --only lock,design,bench,coverage,mutants --out $(LP)/signoff_bench | tee $(LP)/bench.log
	grep -q '^SIGNOFF PARTIAL' $(LP)/bench.log

low-power-early: $(LP_SPARES_DEF)
	$(SIGNOFF) run $(LP_CONFIG) --early $(LP_SPARES_DEF) --out $(LP)/signoff_early | tee $(LP)/early.log
	grep -q '^SIGNOFF PARTIAL' $(LP)/early.log

# CONGESTION MAP
LP_CONGESTION := $(LP)/congestion_place

$(LP_CONGESTION)/inputs.sha256: FORCE $(LP_SPARES_DEF)
	$(call stamp,$(LP_LAYOUT_STAGES)/place/$(TOP).odb $(GRADE_SDC) flow/congestion.tcl,$(PNR_VERSION) $(THREADS))

$(LP_CONGESTION)/gcells.tsv: $(LP_CONGESTION)/inputs.sha256
	cd $(LP_LAYOUT_WORK) && $(LP_ENV) CONGESTION_DB=$(CURDIR)/$(LP_LAYOUT_STAGES)/place/$(TOP).odb \
	    CONGESTION_OUT=$(CURDIR)/$(@D) $(PNR_RUN) -log $(CURDIR)/$(@D)/congestion.log flow/congestion.tcl

$(LP_CONGESTION)/congestion.png: $(LP_CONGESTION)/gcells.tsv scripts/congestion_picture.py
	$(PYTHON) scripts/congestion_picture.py --tiles $< --def $(LP_SPARES_DEF) --label "release 1.7 placed" --out $@

.PHONY: low-power-congestion low-power-port-registers
low-power-congestion: $(LP_CONGESTION)/congestion.png
	cat $(LP_CONGESTION)/summary.txt

# PORT REGISTERS BY CLASS
# LP_SIGNOFF names the folder of the sign-off run whose parasitics are read.
LP_SIGNOFF ?= build/signoff/$(TOP)_compact_1ghz_low_power

low-power-port-registers: $(LP_FINAL_GDS)
	$(PYTHON) scripts/port_register_report.py --layout $(LP_FINAL_DIR)/$(TOP).odb \
	    --parasitics $(LP_SIGNOFF)/parasitics --sdc $(GRADE_SDC) --platform $(FLOW_HOME)/platforms/asap7 \
	    --chains $(LP_LAYOUT_STAGES)/place/scan_chains.txt --pnr-command "$(PNR_RUN)" \
	    --bound-ps $(C1G_PORT_BOUND_PS) --out $(LP)/port_registers

# DIRECTED BENCH OF THE CLOCK GATES
# Every run of tests/low_power/bop_gates_tb.sv on the sources of 1.6 and of 1.7, each of which
# must pass and print the same digest of every output port in every cycle.
LP_GATE_RUNS := test=table_reset test=table_record test=table_loads test=window_lengths test=window_edges \
	test=bist test=bist_decision test=rail test=resets test=fifo test=mixed,seed=1 test=mixed,seed=2
LP_GATE_DIR := $(LP)/gates

define gate_runs
	@mkdir -p $(LP_GATE_DIR)/$(1)
	{ echo $(2)/src/tb/bop_tb_pkg.sv; echo tests/low_power/bop_gates_tb.sv; \
	  $(PYTHON) -c 'import json; print("\n".join(json.load(open("$(2)/design.json"))["files"]))'; \
	  echo $(2)/src/tb/models/kit_cells.sv; echo $(2)/src/tb/models/sram_models.sv; \
	  echo $(2)/src/rtl/macros/fakeregfile_64x64.v; } > $(LP_GATE_DIR)/$(1)/files.f
	for run in $(LP_GATE_RUNS); do \
	    $(BENCH_SIM) -f $(LP_GATE_DIR)/$(1)/files.f --top bop_gates_tb $$(echo +$$run | sed 's/,/ +/g') +period_ns=1.0 \
	        > $(LP_GATE_DIR)/$(1)/$$run.log 2>&1 || { tail -5 $(LP_GATE_DIR)/$(1)/$$run.log; exit 1; }; \
	done
endef

.PHONY: low-power-tests low-power-tests-bad
low-power-tests: $(LP_GATE_DIR)/pass

$(LP_GATE_DIR)/pass: $(LP_DESIGN) $(C1G_DESIGN) tests/low_power/bop_gates_tb.sv scripts/compare_digests.py
	@rm -f $@
	$(call gate_runs,1.6,$(C1G))
	$(call gate_runs,1.7,$(LP))
	$(PYTHON) scripts/compare_digests.py $(LP_GATE_DIR)/1.6 $(LP_GATE_DIR)/1.7
	touch $@

# The comparison must fail on a copy of the 1.7 logs with one digest changed.
low-power-tests-bad: $(LP_GATE_DIR)/pass
	@rm -rf $(LP_GATE_DIR)/bad && cp -r $(LP_GATE_DIR)/1.7 $(LP_GATE_DIR)/bad
	perl -pi -e 's/^(PORT DIGEST [0-9a-f]{15})([0-9a-f])/$$1 . ($$2 eq "0" ? "1" : "0")/e' $(LP_GATE_DIR)/bad/test=rail.log
	@if $(PYTHON) scripts/compare_digests.py $(LP_GATE_DIR)/1.6 $(LP_GATE_DIR)/bad > $(LP_GATE_DIR)/bad.log 2>&1; then \
	    echo "the comparison passed a changed digest"; exit 1; fi
	grep '^FAIL' $(LP_GATE_DIR)/bad.log

# The BIST decision run must fail on a copy of the 1.7 sources in which the core's decided flag
# never sets, so that each start is decided a second time two cycles after the first.
LP_FAULT_DIR := $(LP_GATE_DIR)/fault_bist_decided

.PHONY: low-power-tests-fault
low-power-tests-fault: $(LP_GATE_DIR)/pass
	@rm -rf $(LP_FAULT_DIR) && mkdir -p $(LP_FAULT_DIR) && cp -r $(LP_SRC) $(LP_FAULT_DIR)/src
	perl -pi -e 's/^(\s*)\Qbist_decided <= bist_request & (bist_decided | bist_seen);\E$$/$$1;/' \
	    $(LP_FAULT_DIR)/src/rtl/bop_core.sv
	diff $(LP_SRC)/rtl/bop_core.sv $(LP_FAULT_DIR)/src/rtl/bop_core.sv > $(LP_FAULT_DIR)/fault.diff || true
	@cat $(LP_FAULT_DIR)/fault.diff
	@test "$$(grep -c '^[<>] ' $(LP_FAULT_DIR)/fault.diff)" = 2 || { echo "the fault did not change exactly one line"; exit 1; }
	sed 's|^$(LP_SRC)/|$(LP_FAULT_DIR)/src/|' $(LP_GATE_DIR)/1.7/files.f > $(LP_FAULT_DIR)/files.f
	$(BENCH_SIM) -f $(LP_FAULT_DIR)/files.f --top bop_gates_tb +test=bist_decision +period_ns=1.0 \
	    > $(LP_FAULT_DIR)/run.log 2>&1 || true
	@if grep -q '^BENCH PASS' $(LP_FAULT_DIR)/run.log || ! grep -q '^BENCH FAIL at' $(LP_FAULT_DIR)/run.log; then \
	    tail -5 $(LP_FAULT_DIR)/run.log; echo "the BIST decision run did not fail on the fault"; exit 1; fi
	grep -m 2 '^BENCH FAIL at' $(LP_FAULT_DIR)/run.log

# WORKLOAD POWER BREAKDOWN
# The sign-off power check's own activity and per-instance power, by group, unit and clock gate,
# for 1.6 and 1.7 side by side. C1G_SIGNOFF and LP_SIGNOFF name the two runs.
.PHONY: low-power-breakdown-1-6 low-power-breakdown low-power-breakdown-bad
low-power-breakdown-1-6: $(C1G_FINAL_GDS)
	@mkdir -p $(LP)/breakdown
	$(PYTHON) scripts/power_breakdown.py --run $(C1G_SIGNOFF) --netlist $(C1G_FINAL_DIR)/$(TOP).v --label 1.6 \
	    --out $(LP)/breakdown/breakdown_1_6.txt

low-power-breakdown: $(C1G_FINAL_GDS) $(LP_FINAL_GDS)
	@mkdir -p $(LP)/breakdown
	$(PYTHON) scripts/power_breakdown.py --run $(C1G_SIGNOFF) --netlist $(C1G_FINAL_DIR)/$(TOP).v --label 1.6 \
	    --compare $(LP_SIGNOFF) --netlist2 $(LP_FINAL_DIR)/$(TOP).v --label2 1.7 --out $(LP)/breakdown/breakdown.txt

# The floorplan check of 1.6, with the die, core rows, strip, pins and bump feed points held
# equal to those of the 1.6 placement. The clock gates and their enables take the floorplan from
# 61.2% to 62.0% of the same core.
LP_CHECK_ARGS = --floorplan $(LP_STAGES)/floorplan/$(TOP).def --scan-plan $(LP_STAGES)/floorplan/scan_plan.txt \
	--chains $(LP_LAYOUT_STAGES)/place/scan_chains.txt --bump-sources $(LP_STAGES)/floorplan/bump_sources.txt \
	--config $(LP_CONFIG) --spares --utilization 62 --max-placed-utilization 68 --channel-um 12.9 \
	--max-die-um2 19000 --pin-order $(COMPACT_START_PINS) --same-as $(C1G_SPARES_DEF)

.PHONY: low-power-check low-power-check-bad
low-power-check: $(LP_SPARES_DEF) $(C1G_SPARES_DEF)
	$(PYTHON) scripts/cell_report.py --netlist $(LP_LAYOUT_STAGES)/place/$(TOP).v --libs $(LAYOUT_CELL_LIBS) \
	    $(MACRO_LIBS) --max-slvt-pct 25 --out $(LP_LAYOUT_STAGES)/place/units.txt
	$(PYTHON) scripts/check_floorplan.py $(LP_CHECK_ARGS) --same-bumps $(C1G_STAGES)/floorplan/bump_sources.txt \
	    --placed $(LP_SPARES_DEF)

# The same check must fail on a copy with cand_last two tracks along its edge, and on a bump
# listing of 1.6 with one feed point left out.
low-power-check-bad: $(LP_SPARES_DEF) $(C1G_SPARES_DEF)
	@mkdir -p $(LP)/bad
	perl -0777 -pe 's/(- cand_last .*?PLACED \( \d+ )(\d+)/$$1.($$2 + 144)/se' $(LP_SPARES_DEF) > $(LP)/bad/pin.def
	tail -n +2 $(C1G_STAGES)/floorplan/bump_sources.txt > $(LP)/bad/bump_sources.txt
	@if $(PYTHON) scripts/check_floorplan.py $(LP_CHECK_ARGS) --same-bumps $(C1G_STAGES)/floorplan/bump_sources.txt \
	    --placed $(LP)/bad/pin.def > $(LP)/bad/pin.log 2>&1; then echo "the check passed a moved pin"; exit 1; fi
	grep '^FAIL' $(LP)/bad/pin.log
	@if $(PYTHON) scripts/check_floorplan.py $(LP_CHECK_ARGS) --same-bumps $(LP)/bad/bump_sources.txt \
	    --placed $(LP_SPARES_DEF) > $(LP)/bad/bumps.log 2>&1; then echo "the check passed a changed bump"; exit 1; fi
	grep '^FAIL' $(LP)/bad/bumps.log

# Hold buffers of 1.6 and 1.7, counted by the endpoints that each chain serves.
.PHONY: low-power-hold-trace
low-power-hold-trace: $(C1G_FINAL_GDS) $(LP_FINAL_GDS)
	$(PYTHON) scripts/hold_trace.py --netlist 1.6=$(C1G_FINAL_DIR)/$(TOP).v --netlist 1.7=$(LP_FINAL_DIR)/$(TOP).v \
	    --out $(LP)/hold_trace.txt

# EQUIVALENCE, FINAL CHECKS AND VIEWS
# The placed and final netlists against the patched RTL.
LP_EQUIV_DIR := $(LP)/equiv
LP_EQUIV_ARGS = --top $(TOP) --libs $(LAYOUT_CELL_LIBS) --macro-libs $(MACRO_LIBS) --stages $(LP_SYNTH_DIR)/stages \
	--threads $(THREADS) --rtl $(LP_RTL_FILES)

$(LP_EQUIV_DIR)/place/pass: $(LP_SPARES_DEF) $(LAYOUT_CELL_LIBS)
	$(EQUIV_PREPARE) $(LP_EQUIV_ARGS) --netlist $(LP_LAYOUT_STAGES)/place/$(TOP).v --dir $(@D)
	cd $$(realpath $(@D)) && $(EQUIV_RUN) job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }
	touch $@

$(LP_EQUIV_DIR)/final/pass: $(LP_FINAL_GDS) $(LAYOUT_CELL_LIBS)
	$(EQUIV_PREPARE) $(LP_EQUIV_ARGS) --netlist $(LP_FINAL_DIR)/$(TOP).v --dir $(@D)
	cd $$(realpath $(@D)) && $(EQUIV_RUN) job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }
	touch $@

.PHONY: low-power-equiv-place low-power-equiv-final low-power-check-final low-power-views \
	low-power-check-views low-power-picture
low-power-equiv-place: $(LP_EQUIV_DIR)/place/pass
low-power-equiv-final: $(LP_EQUIV_DIR)/final/pass

# The synthesized netlists of 1.6 and 1.7 against each other, with the RTL of 1.6 as the
# reference. They must differ at the clock pins of the window macros alone, and only the clock
# gates of both patches may stand without a partner. The tool stops at the first differences, so
# the other points rest on the proofs of each netlist against its own RTL and on the gate bench.
LP_DIFF_DIR := $(LP)/equiv_1_6
LP_DIFF_ARGS = --expect-point 'u_core\.u_parse\.u_window\.u_macro\[[0-9]\]\.g_64x64\.u_ram\.[rw]clk' \
	--expect-gate 'u_core\.u_parse\.u_window\.u_macro\[[0-9]\]\.u_(gate|read_gate|write_gate)\.u_icg' \
	--expect-gate 'u_core\.u_parse\.u_table_gate\.u_icg' --expect-gate 'u_core\.u_traceback\.u_fifo\.g_slot\[[0-9]\]\.u_slot_gate\.u_icg'

$(LP_DIFF_DIR)/report.json: $(LP_SYNTH_NETLIST) $(C1G_SYNTH_NETLIST) $(LAYOUT_CELL_LIBS)
	$(EQUIV_PREPARE) --top $(TOP) --libs $(LAYOUT_CELL_LIBS) --macro-libs $(MACRO_LIBS) --stages $(LP_SYNTH_DIR)/stages \
	    --threads $(THREADS) --rtl $(C1G_RTL_FILES) --golden-netlist $(C1G_SYNTH_NETLIST) --netlist $(LP_SYNTH_NETLIST) \
	    --dir $(LP_DIFF_DIR)
	cd $$(realpath $(LP_DIFF_DIR)) && { code=0; $(EQUIV_RUN) job.yaml > run.log 2>&1 || code=$$?; \
	    if [ $$code -gt 1 ]; then tail -30 run.log; exit 1; fi; }

.PHONY: low-power-equiv-1-6 low-power-equiv-1-6-bad
low-power-equiv-1-6: $(LP_DIFF_DIR)/report.json
	$(PYTHON) tools/equiv_differences.py --report $< $(LP_DIFF_ARGS) | tee $(LP_DIFF_DIR)/differences.txt
	grep -q '^PASS' $(LP_DIFF_DIR)/differences.txt

# The same reading must fail on a copy whose first differing point is a register of the parse unit.
low-power-equiv-1-6-bad: $(LP_DIFF_DIR)/report.json
	$(PYTHON) -c 'import json, sys; r = json.load(open(sys.argv[1])); r["diagnosis"]["failing"][0]["golden"] = "u_core.u_parse.remain[3]"; json.dump(r, open(sys.argv[2], "w"))' \
	    $< $(LP_DIFF_DIR)/bad.json
	@if $(PYTHON) tools/equiv_differences.py --report $(LP_DIFF_DIR)/bad.json $(LP_DIFF_ARGS) > $(LP_DIFF_DIR)/bad.log; then \
	    echo "the reading passed a changed register"; exit 1; fi
	grep '^FAIL' $(LP_DIFF_DIR)/bad.log

# The final-netlist checks of 1.0 on the 1.7 layout at the grade's clock.
low-power-check-final: $(LP_FINAL_GDS) $(CHECK_DIR)/cells.v
	$(MAKE) --no-print-directory check-final CHECK_NETLIST=$(LP_FINAL_DIR)/$(TOP).v CHECK_DEF=$(LP_FINAL_DEF) \
	    SCAN_CHAINS=$(LP_LAYOUT_STAGES)/place/scan_chains.txt SIM_SITES=$(LP)/final_checks/sites.svh \
	    CHECK_DIR=$(LP)/final_checks CELL_MODELS="$(CELL_MODELS)" CONFIG=$(LP_CONFIG) SDC=$(GRADE_SDC) \
	    CHECK_CLOCK=clk_ns=1.0 FINAL_BENCH=$(LP_SRC)/tests/final/final_tb.sv SIGNOFF_OUT=$(LP)/signoff \
	    IR_IMAGES=$(LP)/images

# The hand-off views by the targets of 1.0. The abstract's outline and pins must equal those of 1.6.
LP_VIEW_VARS = VIEW_LAYOUT=$(LP_FINAL_DIR) VIEW_DIR=$(LP)/views VIEW_CONFIG=$(LP_CONFIG) SDC=$(GRADE_SDC)

low-power-views: $(LP_FINAL_GDS)
	$(MAKE) --no-print-directory views $(LP_VIEW_VARS)

low-power-check-views: low-power-views compact-1ghz-views
	@status=0; $(MAKE) --no-print-directory check-views $(LP_VIEW_VARS) || status=1; \
	$(PYTHON) scripts/compare_abstracts.py --reference $(C1G)/views/$(TOP).lef --lef $(LP)/views/$(TOP).lef \
	    || status=1; \
	exit $$status

low-power-picture: $(LP_FINAL_GDS) $(LP_CONGESTION)/congestion.png
	@mkdir -p doc/images
	$(PYTHON) scripts/unit_picture.py --def $(LP_FINAL_DEF) --out doc/images/bop_engine_low_power_units.png
	$(PYTHON) scripts/unit_picture.py --def $(LP_FINAL_DEF) --spares --out doc/images/bop_engine_low_power_spares.png
	cp $(LP_CONGESTION)/congestion.png doc/images/bop_engine_low_power_congestion.png
	$(PYTHON) scripts/ir_maps.py --ir $(LP_SIGNOFF)/ir --def $(LP_FINAL_DEF) --limit-pct 2.4 --images $(LP)/ir_maps \
	    --out $(LP)/ir_maps/ir.txt
	for rail in vdd_sw vdd_ao; do cp $(LP)/ir_maps/ir_$$rail.png doc/images/ir_low_power_$$rail.png; done

# SIGN-OFF OF EVERY RELEASE
# Release 1.0, the bad_index ECO on it, the 1 GHz grade, its spare-cell base, the metal-only fix
# on that base, the compact outline, its 1 GHz grade and that grade's power recovery, each with
# the sign-off command and the final checks, and the grade's proof against the RTL of 1.1. The
# layouts and the files that the checks share are built first. The releases then run two at a
# time, because one sign-off run takes up to 20 GB and three together have filled the machine.
SIGNOFF_JOBS := 2
SIGNOFF_RELEASES := signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.4 signoff-1.5 signoff-1.6 signoff-1.7

.PHONY: signoff $(SIGNOFF_RELEASES)
signoff: $(FINAL_GDS) $(ECO_FINAL_GDS) $(GRADE_FINAL_GDS) $(SPARES_FINAL_GDS) $(TC_FINAL_GDS) $(COMPACT_FINAL_GDS) \
	    $(C1G_FINAL_GDS) $(LP_FINAL_GDS) $(CHECK_DIR)/cells.v
	@status=0; \
	$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) -k --output-sync=target $(SIGNOFF_RELEASES) || status=1; \
	sha256sum $(FINAL_DEF) $(ECO_FINAL_DEF) $(GRADE_FINAL_DEF) $(SPARES_FINAL_DEF) $(TC_FINAL_DEF) $(COMPACT_FINAL_DEF) \
	    $(C1G_FINAL_DEF) $(LP_FINAL_DEF); \
	exit $$status

signoff-1.0:
	@status=0; $(SIGNOFF) run $(CONFIG) || status=1; \
	$(MAKE) --no-print-directory check-final || status=1; \
	exit $$status

signoff-1.1:
	@status=0; $(SIGNOFF) run $(ECO_CONFIG) || status=1; \
	$(MAKE) --no-print-directory eco-equiv || status=1; \
	$(MAKE) --no-print-directory eco-check-final || status=1; \
	exit $$status

signoff-1.2:
	@status=0; $(MAKE) --no-print-directory grade-pins || status=1; \
	$(SIGNOFF) run $(GRADE_CONFIG) || status=1; \
	$(MAKE) --no-print-directory grade-equiv-final grade-equiv-release || status=1; \
	$(MAKE) --no-print-directory grade-check-final || status=1; \
	exit $$status

signoff-1.3:
	@status=0; $(SIGNOFF) run $(SPARES_CONFIG) || status=1; \
	$(MAKE) --no-print-directory spares-check spares-equiv-final || status=1; \
	$(MAKE) --no-print-directory spares-check-final || status=1; \
	exit $$status

signoff-1.4:
	@status=0; $(SIGNOFF) run $(TC_CONFIG) || status=1; \
	$(MAKE) --no-print-directory tc-goal tc-layers tc-layers-bad tc-equiv || status=1; \
	$(MAKE) --no-print-directory tc-check-final || status=1; \
	exit $$status

signoff-1.5:
	@status=0; $(SIGNOFF) run $(COMPACT_CONFIG) || status=1; \
	$(MAKE) --no-print-directory compact-check compact-equiv-final || status=1; \
	$(MAKE) --no-print-directory compact-check-final || status=1; \
	exit $$status

signoff-1.6:
	@status=0; $(SIGNOFF) run $(C1G_CONFIG) || status=1; \
	$(MAKE) --no-print-directory compact-1ghz-check compact-1ghz-equiv-final compact-1ghz-port-registers || status=1; \
	$(MAKE) --no-print-directory compact-1ghz-check-final || status=1; \
	exit $$status

signoff-1.7:
	@status=0; $(SIGNOFF) run $(LP_CONFIG) || status=1; \
	$(MAKE) --no-print-directory low-power-check low-power-equiv-final low-power-equiv-1-6 low-power-port-registers || status=1; \
	$(MAKE) --no-print-directory low-power-tests low-power-check-final || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# Each step runs even after one fails, and the last line counts them. The benches of 1.1, 1.2
# and 1.4 (eco-bench, grade-bench, tc-bench) left CI with release 1.7, because their sources
# have not changed since those releases and every sign-off run of make signoff runs them.
CI_STEPS := model bench synth equiv-synth floorplan place equiv-place early check \
	grade-synth grade-place grade-equiv-place grade-early grade-check spares-place spares-check \
	spares-check-bad spares-equiv-place spares-early tc-synth compact-src-bad compact-synth compact-place \
	compact-equiv-place compact-early compact-check compact-check-bad compact-1ghz-synth compact-1ghz-place \
	compact-1ghz-equiv-place compact-1ghz-early compact-1ghz-check compact-1ghz-check-bad low-power-bench \
	low-power-tests low-power-tests-bad low-power-tests-fault low-power-synth low-power-place \
	low-power-equiv-place low-power-early low-power-check low-power-check-bad

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "PASS $$step"; \
	    else failed=$$((failed + 1)); echo "FAIL $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

print-tools:
	@echo $(SYNTH) $(PNR) $(EQUIV) $(SIGNOFF)

clean:
	rm -rf build/*

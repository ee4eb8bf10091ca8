# Build targets of ktf

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

RTL_DIR ?= $(CURDIR)/rtl
SIGNOFF_JOBS ?= 8
FLOW_WORK ?= $(CURDIR)/build/flow/work

# Keep DFFHQx4 out of synthesis, since it has no scan twin. The platform bars SDF* and ICG*,
# which the scan flops and clock gates need, so the whole list is given here.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	RTL_DIR=$(RTL_DIR) \
	DONT_USE_CELLS="$(DONT_USE)"

RESULTS = $(FLOW_WORK)/results/asap7/ktf/base
# The stage whose layout is the final one: views, own final checks and sign-off read it
FINAL_STAGE ?= finish
FINAL_VARIANT ?= base
VIEWS ?= $(CURDIR)/build/flow/views
LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
IMAGE_LEFS = $(addprefix $(LEF_DIR)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram7_64x256.lef)

.PHONY: synth floorplan place cts grt grt_timing route finish eco_vt views view_files view_check final_checks signoff check_floorplan check_slice scan_shift_sim x_reset_sim place_image route_image cases model-check unit function early ci

# Each stage is built again when the content of what it reads changes, not its date
# (scripts/stages.py): results whose key still holds are stamped current first.
STAGE_KEYS = python3 scripts/stages.py --work $(FLOW_WORK) --keys $(FLOW_WORK)/stage_keys \
	--settings 'DONT_USE_CELLS=$(DONT_USE)'

synth floorplan place cts grt route finish:
	$(STAGE_KEYS) prepare $@
	$(ORFS) $@
	$(STAGE_KEYS) record $@

# Each stage records its key when it ends, so that a stopped build resumes there
floorplan: synth
place: floorplan
cts: place
grt: cts
route: grt
finish: route

# Threshold-voltage ECO on the routed block (flow/eco_vt.tcl): swaps between LVT and SLVT twins,
# which change no wire, then the final report and GDS of variant eco_vt. The flow's own rules
# would build this variant again from synthesis, so its steps run directly.
ECO_VT = $(FLOW_WORK)/results/asap7/ktf/eco_vt

eco_vt: route
	$(STAGE_KEYS) prepare eco_vt
	$(STAGE_KEYS) current eco_vt || { \
		$(ORFS) FLOW_VARIANT=eco_vt run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_eco_vt && \
		test -f $(ECO_VT)/5_route.odb && \
		$(ORFS) FLOW_VARIANT=eco_vt do-finish do-gds && \
		$(STAGE_KEYS) record eco_vt; }

# Timing of the globally routed block in the functional mode, with the scan controls held as
# sign-off holds them
grt_timing: grt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/grt_timing.tcl RUN_LOG_NAME_STEM=5_1_grt_timing

check_floorplan: place
	CHECK_ODB=$(RESULTS)/3_place.odb openroad -no_splash -exit scripts/check_floorplan.tcl

check_slice: place
	CHECK_ODB=$(RESULTS)/3_place.odb openroad -no_splash -exit scripts/check_slice.tcl

x_reset_sim: synth
	bash scripts/x_reset_sim.sh $(RESULTS)/1_2_yosys.v $(FLOW_WORK)/x_reset_sim/synth

scan_shift_sim: place
	python3 scripts/scan_shift_sim.py --odb $(RESULTS)/3_place.odb --work $(FLOW_WORK)/scan_shift_sim

place_image: place
	$(ORFS) 3_place.odb.def
	klayout -zz -r scripts/place_image.py -rd design=$(RESULTS)/3_place.odb.def \
		-rd image=$(CURDIR)/build/flow/ktf_place.png -rd lefs="$(IMAGE_LEFS)"

route_image: $(FINAL_STAGE)
	klayout -zz -r scripts/place_image.py -rd design=$(FINAL)/6_final.def \
		-rd image=$(CURDIR)/build/flow/ktf_route.png -rd lefs="$(IMAGE_LEFS)"

FINAL ?= $(FLOW_WORK)/results/asap7/ktf/$(FINAL_VARIANT)

# Hand-off views of the final layout. Every session loads one corner or one mode, and each view
# is read back by the tool that the chip uses for it.
VIEW_ODB = $(FINAL)/6_final.odb
VIEW_RUN = VIEW_ODB=$(VIEW_ODB) openroad -no_splash -threads 3
VIEW_LOGS = $(VIEWS)/logs
VIEW_CORNERS = ss ff tt
VIEW_MODES = func shift

views: $(FINAL_STAGE)
	$(MAKE) --no-print-directory view_files view_check

view_files:
	mkdir -p $(VIEW_LOGS)
	cp $(FINAL)/6_final.gds $(VIEWS)/ktf.gds
	VIEW_OUTPUT=$(VIEWS)/ktf.lef $(VIEW_RUN) -log $(VIEW_LOGS)/abstract.log -exit scripts/views/abstract.tcl
	VIEW_OUTPUT=$(VIEWS)/ktf.spef $(VIEW_RUN) -log $(VIEW_LOGS)/spef.log -exit scripts/views/spef.tcl
	for corner in $(VIEW_CORNERS); do \
		ln -f $(VIEWS)/ktf.spef $(VIEWS)/ktf_$$corner.spef || exit 1; \
		VIEW_CORNER=$$corner VIEW_SPEF=$(VIEWS)/ktf_$$corner.spef VIEW_OUTPUT=$(VIEWS)/ktf_$$corner.lib \
			$(VIEW_RUN) -log $(VIEW_LOGS)/liberty_$$corner.log -exit scripts/views/liberty.tcl || exit 1; \
	done
	for mode in $(VIEW_MODES); do \
		VIEW_MODE=$$mode VIEW_SPEF=$(VIEWS)/ktf.spef VIEW_OUTPUT=$(VIEWS)/ktf_$$mode.sdc \
			$(VIEW_RUN) -log $(VIEW_LOGS)/sdc_$$mode.log -exit scripts/views/sdc.tcl || exit 1; \
	done
	VIEW_OUTPUT=$(VIEWS)/ktf.v VIEW_PHYSICAL_OUTPUT=$(VIEWS)/ktf_physical.v \
		$(VIEW_RUN) -log $(VIEW_LOGS)/netlist.log -exit scripts/views/netlist.tcl
	python3 scripts/views/manifest.py --views $(VIEWS) --odb $(VIEW_ODB) --output $(VIEWS)/MANIFEST

# Read each view back: GDS into KLayout, the abstract and each Liberty model into OpenROAD beside
# the platform, and the netlists with the parasitics and the constraints of each mode into OpenSTA
view_check:
	klayout -zz -r scripts/views/gds_check.py -rd gds=$(VIEWS)/ktf.gds -rd lef=$(VIEWS)/ktf.lef \
		> $(VIEW_LOGS)/check_gds.log 2>&1 || { cat $(VIEW_LOGS)/check_gds.log; exit 1; }
	cat $(VIEW_LOGS)/check_gds.log
	for corner in $(VIEW_CORNERS); do \
		VIEW_CORNER=$$corner VIEW_LEF=$(VIEWS)/ktf.lef VIEW_LIBERTY=$(VIEWS)/ktf_$$corner.lib \
			$(VIEW_RUN) -log $(VIEW_LOGS)/check_$$corner.log -exit scripts/views/readback.tcl || exit 1; \
		python3 scripts/views/check_log.py $(VIEW_LOGS)/check_$$corner.log || exit 1; \
	done
	for mode in $(VIEW_MODES); do \
		VIEW_MODE=$$mode VIEW_NETLIST=$(VIEWS)/ktf.v VIEW_SPEF=$(VIEWS)/ktf_ss.spef VIEW_SDC=$(VIEWS)/ktf_$$mode.sdc \
			sta -no_splash -threads 3 -exit scripts/views/netlist_check.tcl > $(VIEW_LOGS)/check_$$mode.log 2>&1 \
			|| { cat $(VIEW_LOGS)/check_$$mode.log; exit 1; }; \
		cat $(VIEW_LOGS)/check_$$mode.log; \
		python3 scripts/views/check_log.py $(VIEW_LOGS)/check_$$mode.log || exit 1; \
	done
	VIEW_NETLIST=$(VIEWS)/ktf_physical.v $(VIEW_RUN) -log $(VIEW_LOGS)/check_physical.log -exit scripts/views/physical_check.tcl
	python3 scripts/views/check_log.py $(VIEW_LOGS)/check_physical.log
	cd $(VIEWS) && sha256sum --check --quiet MANIFEST.sha256

# Own checks of the final layout: floorplan and scan targets, slice displacement, the
# targets that sign-off does not measure, a shift through every chain and a four-state
# simulation from reset
final_checks: views
	# Check the chains as ordered by leaf after the clock tree
	CHECK_ODB=$(FINAL)/6_final.odb CHECK_CHAINS=$(RESULTS)/4_scan_chains.txt openroad -no_splash -exit scripts/check_floorplan.tcl
	CHECK_ODB=$(FINAL)/6_final.odb SLICE_PLACES=$(RESULTS)/slice_places.txt openroad -no_splash -exit scripts/check_slice.tcl
	CHECK_ODB=$(FINAL)/6_final.odb CHECK_SPEF=$(VIEWS)/ktf.spef openroad -no_splash -exit scripts/check_final.tcl
	python3 scripts/scan_shift_sim.py --odb $(FINAL)/6_final.odb --chains $(RESULTS)/4_scan_chains.txt --work $(FLOW_WORK)/scan_shift_sim
	bash scripts/x_reset_sim.sh $(FINAL)/6_final.v $(FLOW_WORK)/x_reset_sim/final

# Whole sign-off run with the own checks, from the sources
signoff: $(FINAL_STAGE) views final_checks
	signoff run signoff/ktf.toml -j $(SIGNOFF_JOBS) --record

# Model, vectors and unit benches
cases:
	python3 model/gen_cases.py
	python3 tests/gen_low_variance.py
	python3 tests/gen_control_reset.py
	git diff --exit-code --stat -- tests/cases

model-check:
	python3 model/check_model.py

unit:
	for unit in reciprocal predictor candidate_search update_array; do \
		bash tests/unit/run_ktf_$$unit.sh || exit 1; \
	done

# Sign-off checks that need only the sources
function:
	signoff run signoff/ktf.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

# Constraints and taps on the placed database
early: place
	signoff run signoff/ktf.toml --early $(RESULTS)/3_place.odb -j $(SIGNOFF_JOBS)

# Everything that CI runs
CI_TARGETS = cases model-check function check_floorplan check_slice scan_shift_sim x_reset_sim early
ci: $(CI_TARGETS)
	@echo "ci: $(words $(CI_TARGETS)) targets passed: $(CI_TARGETS)"

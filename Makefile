# Build targets of ktf

ifeq ($(strip $(FLOW_HOME)),)
$(error FLOW_HOME must name the flow directory of OpenROAD-flow-scripts)
endif

RTL_DIR ?= $(CURDIR)/rtl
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
LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
IMAGE_LEFS = $(addprefix $(LEF_DIR)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram7_64x256.lef)

.PHONY: synth floorplan place check_floorplan place_image

synth floorplan place:
	$(ORFS) $@

check_floorplan: place
	CHECK_ODB=$(RESULTS)/3_place.odb openroad -no_splash -exit scripts/check_floorplan.tcl

place_image: place
	$(ORFS) 3_place.odb.def
	klayout -zz -r scripts/place_image.py -rd design=$(RESULTS)/3_place.odb.def \
		-rd image=$(CURDIR)/build/flow/ktf_place.png -rd lefs="$(IMAGE_LEFS)"

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := top

BUILD ?= build
THREADS ?= 8
KIT := $(FLOW_HOME)/platforms/asap7
OPENROAD := openroad -threads $(THREADS) -exit -no_init -no_splash
OPENROAD_IMAGE := env QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui
YOSYS := yosys -c
TIME := /usr/bin/time -f '%e s, %M kB peak'

PARTITION := gstm_bank_group
TOP := gstm
PARTITION_DIR := $(BUILD)/$(PARTITION)
TOP_DIR := $(BUILD)/$(TOP)

# sources
PARTITION_RTL := rtl/gstm_pkg.sv rtl/gstm_clock_gate.sv rtl/gstm_sram_256x128.sv \
  rtl/gstm_bank_arbiter.sv rtl/gstm_bank_column.sv rtl/gstm_bank_group.sv
TOP_RTL := rtl/gstm_pkg.sv rtl/gstm_clock_gate.sv \
  $(filter-out rtl/gstm_pkg.sv $(PARTITION_RTL),$(sort $(wildcard rtl/*.sv)))
SENSOR_VIEWS := views/thermal_sensor.lef views/thermal_sensor_ss.lib views/thermal_sensor_tt.lib \
  views/thermal_sensor_ff.lib
PARTITION_VIEWS := $(PARTITION_DIR)/$(PARTITION).lef $(PARTITION_DIR)/$(PARTITION)_ss.lib \
  $(PARTITION_DIR)/$(PARTITION)_tt.lib $(PARTITION_DIR)/$(PARTITION)_ff.lib \
  $(foreach corner,ss tt ff,$(PARTITION_DIR)/$(PARTITION)_$(corner)_early.lib)
OPEN := flow/scripts/open.tcl

# the top's floorplan checks in CI need only the partition's pins and arcs, which its placed
# database gives in minutes; everything else takes the views of the routed partition
VIEWS_FROM ?= $(if $(filter ci ci-%,$(MAKECMDGOALS)),3_place,6_final)

# GDS of the routed level: the kit's cells, then any macro layouts named after the script
PYTHON_EXE ?= python3
STREAM := $(PYTHON_EXE) flow/scripts/stream.py

# level settings, read by the flow scripts
$(PARTITION)_ENV := LEVEL=$(PARTITION) RESULTS=$(PARTITION_DIR) THREADS=$(THREADS) PERIOD_PS=909 \
  RTL="$(PARTITION_RTL)" HARDENED="" HARDENED_RTL="" \
  SYNTH_LIBS="$(KIT)/lib/NLDM/fakeram_256x128.lib" \
  MACRO_LEFS="$(KIT)/lef/fakeram_256x128.lef" \
  MACRO_LIBS="$(KIT)/lib/NLDM/fakeram_256x128.lib" \
  TOP_LAYER=M5 PLACE_DENSITY=0.60 SETUP_MARGIN=60 GROUTE_ROUNDS=50 GROUTE_REPAIR=1 GROUTE_RESISTANCE=1
# The top keeps its first global route for the route stage, which repairs slew, setup and hold
# on that route's own parasitics and routes the netlist afresh (flow/gstm/groute.tcl takes the
# slew repair out of the global route stage, so GROUTE_SLEW_MARGIN does not act on the top). Its
# global route stage no longer routes afresh with rounds of repair on the placement estimate
# (GROUTE_REROUTE): from the tree of run f02b952 those rounds left -392.6 ps at SS and 874
# overflow, and the route stage's slew repair on their routes -300.2 ps, where slew repair on
# the first route's parasitics (10% margin) left -208.6 ps (scratch session).
$(TOP)_ENV := LEVEL=$(TOP) RESULTS=$(TOP_DIR) THREADS=$(THREADS) PERIOD_PS=909 \
  RTL="$(TOP_RTL)" HARDENED="$(PARTITION)" HARDENED_RTL="$(PARTITION_RTL)" \
  SYNTH_LIBS="$(KIT)/lib/NLDM/fakeram7_64x256.lib $(KIT)/lib/NLDM/fakeram_32x46.lib $(KIT)/lib/NLDM/fakeram_256x128.lib \
    views/thermal_sensor_ss.lib" \
  MACRO_LEFS="$(KIT)/lef/fakeram7_64x256.lef $(KIT)/lef/fakeram_32x46.lef views/thermal_sensor.lef $(PARTITION_DIR)/$(PARTITION).lef" \
  MACRO_LIBS="$(KIT)/lib/NLDM/fakeram7_64x256.lib $(KIT)/lib/NLDM/fakeram_32x46.lib views/thermal_sensor_CORNER.lib $(PARTITION_DIR)/$(PARTITION)_CORNER.lib" \
  EARLY_LIBS="$(PARTITION_DIR)/$(PARTITION)_CORNER_early.lib" \
  TOP_LAYER=M7 PLACE_DENSITY=0.55 PLACE_ROUTABILITY=0 SETUP_MARGIN=60 GROUTE_ROUNDS=10 GROUTE_RESISTANCE=1 GROUTE_SLEW_MARGIN=10 \
  GROUTE_ADJUST="M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25"

# A stage reruns only when the content of its inputs or the level's settings change: the
# recipe of NAME.sha256 rewrites that file, and so touches it, only when the sums differ.
# $(call stage,level,stage,checkpoint,inputs,command)
define stage
$(BUILD)/$(1)/$(2).sha256: $(4) FORCE
	@mkdir -p $$(@D)/logs $$(@D)/reports
	@sums=$$$$(sha256sum $(4); echo '$$($(1)_ENV)' | sha256sum) && if [ "$$$$sums" != "$$$$(cat $$@ 2>/dev/null)" ]; then echo "$$$$sums" > $$@; fi

$(BUILD)/$(1)/$(3): $(BUILD)/$(1)/$(2).sha256
	@echo "$(1): $(2)"
	@$$($(1)_ENV) $(TIME) -o $(BUILD)/$(1)/logs/$(2).time $(5) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
	@echo "$(1): $(2) done in $$$$(cat $(BUILD)/$(1)/logs/$(2).time)"

$(1)-$(2): $(BUILD)/$(1)/$(3)
.PHONY: $(1)-$(2)
endef

# partition
$(eval $(call stage,$(PARTITION),synth,1_synth.v,\
  $(PARTITION_RTL) flow/scripts/synth.tcl,\
  $(YOSYS) flow/scripts/synth.tcl))
$(eval $(call stage,$(PARTITION),floorplan,2_1_floorplan.odb,\
  $(PARTITION_DIR)/1_synth.v $(OPEN) flow/$(PARTITION)/floorplan.tcl $(wildcard flow/$(PARTITION)/*.sdc),\
  $(OPENROAD) flow/$(PARTITION)/floorplan.tcl))
$(eval $(call stage,$(PARTITION),scan,2_2_scan.odb,\
  $(PARTITION_DIR)/2_1_floorplan.odb $(OPEN) flow/scripts/scan.tcl,\
  $(OPENROAD) flow/scripts/scan.tcl))
$(eval $(call stage,$(PARTITION),pdn,2_3_pdn.odb,\
  $(PARTITION_DIR)/2_2_scan.odb $(OPEN) flow/$(PARTITION)/pdn.tcl,\
  $(OPENROAD) flow/$(PARTITION)/pdn.tcl))
$(eval $(call stage,$(PARTITION),global,3_1_global.odb,\
  $(PARTITION_DIR)/2_3_pdn.odb $(OPEN) flow/scripts/global_place.tcl flow/scripts/stitch.tcl \
  flow/$(PARTITION)/chains.tcl $(wildcard flow/$(PARTITION)/*.sdc),\
  $(OPENROAD) flow/scripts/global_place.tcl))
$(eval $(call stage,$(PARTITION),place,3_place.odb,\
  $(PARTITION_DIR)/3_1_global.odb $(OPEN) flow/scripts/place.tcl $(wildcard flow/$(PARTITION)/*.sdc),\
  $(OPENROAD) flow/scripts/place.tcl))
$(eval $(call stage,$(PARTITION),cts,4_cts.odb,\
  $(PARTITION_DIR)/3_place.odb $(OPEN) flow/scripts/cts.tcl flow/scripts/hold_delays.tcl flow/scripts/clock_buffer.tcl flow/$(PARTITION)/clock.tcl \
  $(wildcard flow/$(PARTITION)/*.sdc),\
  $(OPENROAD) flow/scripts/cts.tcl))
$(eval $(call stage,$(PARTITION),groute,5_1_grt.odb,\
  $(PARTITION_DIR)/4_cts.odb $(OPEN) flow/scripts/groute.tcl flow/scripts/hold_delays.tcl $(wildcard flow/$(PARTITION)/*.sdc),\
  $(OPENROAD_IMAGE) flow/scripts/groute.tcl))
$(eval $(call stage,$(PARTITION),route,5_2_route.odb,\
  $(PARTITION_DIR)/5_1_grt.odb $(OPEN) flow/scripts/route.tcl $(wildcard flow/$(PARTITION)/*.sdc),\
  $(OPENROAD) flow/scripts/route.tcl))
# the ECO on the routed database, one session a corner (flow/scripts/eco.tcl); the partition's
# runs only when named (LEVEL-eco), since its first run there lost setup on the rerouted
# write-data selects, and the partition's final stage still reads the route
ECO_SESSIONS = for corner in SS FF; do ECO_CORNERS="SS FF" ECO_CORNER=$$$$corner $(OPENROAD) flow/scripts/eco.tcl || exit 1; done
$(eval $(call stage,$(PARTITION),eco,5_3_eco.odb,\
  $(PARTITION_DIR)/5_2_route.odb $(OPEN) flow/scripts/eco.tcl flow/scripts/eco_route.tcl flow/scripts/extract.tcl $(wildcard flow/$(PARTITION)/*.sdc),\
  $(SHELL) -c '$(ECO_SESSIONS)'))
$(eval $(call stage,$(PARTITION),final,6_final.odb,\
  $(PARTITION_DIR)/5_2_route.odb $(OPEN) flow/scripts/final.tcl flow/scripts/stream.py \
  $(wildcard flow/$(PARTITION)/*.sdc),\
  $(SHELL) -c '$(OPENROAD_IMAGE) flow/scripts/final.tcl && $(STREAM)'))
$(PARTITION_DIR)/6_final.gds: $(PARTITION_DIR)/6_final.odb ;

# the abstract: LEF of the routed partition, and Liberty one corner a session
$(eval $(call stage,$(PARTITION),abstract,$(PARTITION).lef,\
  $(PARTITION_DIR)/$(VIEWS_FROM).odb $(OPEN) flow/scripts/abstract.tcl flow/scripts/group_buses.py flow/scripts/view_tables.py \
  $(wildcard flow/$(PARTITION)/*.sdc),\
  $(SHELL) -c 'for corner in SS TT FF; do CORNER=$$$$corner ABSTRACT_SOURCE=$(VIEWS_FROM) $(OPENROAD) flow/scripts/abstract.tcl || exit 1; done'))
$(filter-out %.lef,$(PARTITION_VIEWS)): $(PARTITION_DIR)/$(PARTITION).lef ;

# top, with the partition's abstract
$(eval $(call stage,$(TOP),synth,1_synth.v,\
  $(TOP_RTL) $(PARTITION_RTL) flow/scripts/synth.tcl views/thermal_sensor_ss.lib,\
  $(YOSYS) flow/scripts/synth.tcl))
$(eval $(call stage,$(TOP),floorplan,2_1_floorplan.odb,\
  $(TOP_DIR)/1_synth.v $(OPEN) flow/$(TOP)/floorplan.tcl $(wildcard flow/$(TOP)/*.sdc) $(SENSOR_VIEWS) $(PARTITION_VIEWS),\
  $(OPENROAD) flow/$(TOP)/floorplan.tcl))
$(eval $(call stage,$(TOP),scan,2_2_scan.odb,\
  $(TOP_DIR)/2_1_floorplan.odb $(OPEN) flow/scripts/scan.tcl,\
  $(OPENROAD) flow/scripts/scan.tcl))
$(eval $(call stage,$(TOP),pdn,2_3_pdn.odb,\
  $(TOP_DIR)/2_2_scan.odb $(OPEN) flow/$(TOP)/pdn.tcl,\
  $(OPENROAD) flow/$(TOP)/pdn.tcl))
$(eval $(call stage,$(TOP),global,3_1_global.odb,\
  $(TOP_DIR)/2_3_pdn.odb $(OPEN) flow/scripts/global_place.tcl flow/scripts/stitch.tcl \
  flow/$(TOP)/far_sets.tcl flow/$(TOP)/reset_stages.tcl flow/$(TOP)/chains.tcl $(wildcard flow/$(TOP)/*.sdc) $(SENSOR_VIEWS) $(PARTITION_VIEWS),\
  $(OPENROAD) flow/scripts/global_place.tcl))
$(eval $(call stage,$(TOP),place,3_place.odb,\
  $(TOP_DIR)/3_1_global.odb $(OPEN) flow/scripts/place.tcl $(wildcard flow/$(TOP)/*.sdc) \
  $(SENSOR_VIEWS) $(PARTITION_VIEWS),\
  $(OPENROAD) flow/scripts/place.tcl))
$(eval $(call stage,$(TOP),cts,4_cts.odb,\
  $(TOP_DIR)/3_place.odb $(OPEN) flow/scripts/cts.tcl flow/scripts/hold_delays.tcl flow/scripts/clock_buffer.tcl flow/$(TOP)/clock.tcl flow/$(TOP)/early_views.tcl $(wildcard flow/$(TOP)/*.sdc) \
  $(SENSOR_VIEWS) $(PARTITION_VIEWS),\
  $(OPENROAD) flow/scripts/cts.tcl))
$(eval $(call stage,$(TOP),groute,5_1_grt.odb,\
  $(TOP_DIR)/4_cts.odb $(OPEN) flow/$(TOP)/groute.tcl flow/scripts/groute.tcl flow/scripts/hold_delays.tcl $(wildcard flow/$(TOP)/*.sdc) \
  $(SENSOR_VIEWS) $(PARTITION_VIEWS),\
  $(OPENROAD_IMAGE) flow/$(TOP)/groute.tcl))
$(eval $(call stage,$(TOP),route,5_2_route.odb,\
  $(TOP_DIR)/5_1_grt.odb $(OPEN) flow/scripts/route.tcl flow/$(TOP)/repair_groute.tcl flow/$(TOP)/early_views.tcl flow/scripts/hold_delays.tcl $(wildcard flow/$(TOP)/*.sdc) \
  $(SENSOR_VIEWS) $(PARTITION_VIEWS),\
  $(OPENROAD) flow/scripts/route.tcl))
# the top's final stage reads the ECO's database, whose repairs on the extracted routes
# mend the hold and slew that the detailed routes lose after the route stage's repairs
$(eval $(call stage,$(TOP),eco,5_3_eco.odb,\
  $(TOP_DIR)/5_2_route.odb $(OPEN) flow/scripts/eco.tcl flow/scripts/eco_route.tcl flow/scripts/extract.tcl $(wildcard flow/$(TOP)/*.sdc) \
  $(SENSOR_VIEWS) $(PARTITION_VIEWS),\
  $(SHELL) -c '$(ECO_SESSIONS)'))
$(eval $(call stage,$(TOP),final,6_final.odb,\
  $(TOP_DIR)/5_3_eco.odb $(OPEN) flow/scripts/final.tcl flow/scripts/stream.py \
  $(wildcard flow/$(TOP)/*.sdc) $(SENSOR_VIEWS) $(PARTITION_VIEWS) $(PARTITION_DIR)/6_final.gds,\
  $(SHELL) -c 'FINAL_SOURCE=5_3_eco.odb $(OPENROAD_IMAGE) flow/scripts/final.tcl && $(STREAM) $(PARTITION_DIR)/6_final.gds'))
$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.odb ;

# the top's abstract, from its routed database: LEF, and Liberty one corner a session
$(eval $(call stage,$(TOP),abstract,$(TOP).lef,\
  $(TOP_DIR)/6_final.odb $(OPEN) flow/scripts/abstract.tcl flow/scripts/group_buses.py flow/scripts/view_tables.py \
  $(wildcard flow/$(TOP)/*.sdc) $(SENSOR_VIEWS) $(PARTITION_VIEWS),\
  $(SHELL) -c 'for corner in SS TT FF; do CORNER=$$$$corner ABSTRACT_SOURCE=6_final $(OPENROAD) flow/scripts/abstract.tcl || exit 1; done'))
TOP_VIEWS := $(TOP_DIR)/$(TOP).lef $(foreach corner,ss tt ff,$(TOP_DIR)/$(TOP)_$(corner).lib)
$(filter-out %.lef,$(TOP_VIEWS)): $(TOP_DIR)/$(TOP).lef ;

# hand-off views of the routed top: GDS with the partitions merged, abstract, Liberty of each
# corner, netlist and SPEF. The constraints of both modes keep their folder, since each sources
# the others by that path from the folder above, and budgets.sdc sources the installed sign-off's
# sdc.tcl for its reference registers.
HANDOFF_DIR := $(BUILD)/handoff
handoff: $(TOP_DIR)/6_final.gds $(TOP_VIEWS)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/flow/$(TOP)
	cp $(TOP_DIR)/6_final.gds $(HANDOFF_DIR)/$(TOP).gds
	cp $(TOP_VIEWS) $(HANDOFF_DIR)
	cp $(TOP_DIR)/6_final.v $(HANDOFF_DIR)/$(TOP).v
	cp $(TOP_DIR)/6_final.spef $(HANDOFF_DIR)/$(TOP).spef
	cp flow/$(TOP)/*.sdc $(HANDOFF_DIR)/flow/$(TOP)
	ls -lR $(HANDOFF_DIR)

partition: $(PARTITION)-final $(PARTITION)-abstract
top: $(TOP)-groute

clean-flow:
	rm -rf $(PARTITION_DIR) $(TOP_DIR)

FORCE:
.PHONY: partition top handoff clean-flow FORCE

# model checking and the reference model, outside CI
include model/model.mk

# floorplan, scan and flow checks
include scripts/checks.mk

# checks of every landing
include ci.mk

# sign-off of every level and the checks across the levels, outside CI
include scripts/signoff.mk

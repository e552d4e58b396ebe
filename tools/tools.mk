# Tool command lines for the implementation flow

FLOW_HOME ?= /opt/orfs/flow
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR := $(ASAP7_DIR)/lib/NLDM
TOOL_THREADS ?= 8

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr

# Synthesis libraries at SS
# LVT comes first and gives the flops and clock gates. The SRAM views go last
# because the first file read sets the time unit.
SYNTH_VT_GROUPS := INVBUF SIMPLE AO OA
SYNTH_LIBS := \
  $(foreach vt,LVT SLVT,\
    $(foreach group,$(SYNTH_VT_GROUPS),$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
    $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib)) \
  $(ASAP7_LIB_DIR)/fakeram_256x64.lib \
  $(ASAP7_LIB_DIR)/fakeram7_256x32.lib \
  $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib
SYNTH_LEFS := \
  $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(ASAP7_DIR)/lef/fakeram_256x64.lef \
  $(ASAP7_DIR)/lef/fakeram7_256x32.lef \
  $(ASAP7_DIR)/lef/fakeregfile_128x64.lef

# DFFHQx4 and the other flops without a scan twin stay out, so that every
# register can be swapped for SDFH after the floorplan.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* SDF*

# gatesyn: $(call synth-command,TOP,OUT_DIR,SDC,RTL_FILES[,KEPT_MODULES])
synth-command = SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(TOOL_THREADS) SYNTH_KEEP_MODULES="$(5)" \
  $(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1

# laypnr under the stock make flow: $(call pnr-command,CONFIG,WORK_DIR,TARGETS)
# The netlist and SDC are copied in ahead, so -o keeps make from redoing
# synthesis. A new netlist clears the later stages first.
pnr-results = $(2)/results/asap7/$(notdir $(patsubst %/,%,$(dir $(1))))/base
pnr-command = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(1)) \
  WORK_HOME=$(abspath $(2)) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(TOOL_THREADS) \
  -o $(abspath $(call pnr-results,$(1),$(2)))/1_2_yosys.v \
  -o $(abspath $(call pnr-results,$(1),$(2)))/1_2_yosys.sdc \
  $(3)

# A stand-alone laypnr run on a script: $(call pnr-script,SCRIPT,LOG)
# ROUTER_STEPS names the procedures that hold laypnr's own commands.
pnr-script = ROUTER_STEPS=$(abspath tools/router_steps.tcl) $(LAYPNR) -exit -threads $(TOOL_THREADS) $(1) > $(2) 2>&1

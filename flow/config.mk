# PLATFORM
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SITE := asap7sc7p5t
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# Cell LEFs, LVT first
export SC_LEFS := $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Liberty by corner. LVT comes first and alone carries the sequential cells,
# so flip-flops and clock buffers stay LVT, and SLVT and RVT add only logic.
logic_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz
corner_libs = $(call logic_libs,LVT,$(1)) \
              $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib \
              $(call logic_libs,SLVT,$(1)) \
              $(call logic_libs,RVT,$(1))
export LIBS_SS := $(call corner_libs,SS)
export LIBS_FF := $(call corner_libs,FF)
export LIBS_TT := $(call corner_libs,TT)

# SRAM macros, typical view only
SRAMS := fakeram_256x64 fakeram_256x128
export SRAM_LEFS := $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)
export SRAM_LIBS := $(foreach m,$(SRAMS),$(LIB_DIR)/$(m).lib)

# CELLS
# The platform bars the weak xp cells and the scan and clock-gate cells.
# DFFHQx4 has no scan twin, so only DFFHQN flops are mapped and swapped.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# Delay cells, freed for hold repair only
export HOLD_CELLS := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export TAP_CELL := TAPCELL_ASAP7_75t_L
export THREADS ?= 4

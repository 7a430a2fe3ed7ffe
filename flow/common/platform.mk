# ASAP7 views shared by both levels: slow corner, LVT and RVT

FLOW_HOME ?= /opt/orfs/flow
export PLATFORM = asap7
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
ASAP7_LIB = $(PLATFORM_DIR)/lib/NLDM
ASAP7_LEF = $(PLATFORM_DIR)/lef

# The first threshold flavour gives flops, taps and clock cells
ASAP7_VT = L R

export TECH_LEF = $(ASAP7_LEF)/asap7_tech_1x_201209.lef
export SC_LEF = $(foreach vt,$(ASAP7_VT),$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

SLOW_GROUPS = AO_%VT_SS_nldm_211120.lib.gz INVBUF_%VT_SS_nldm_220122.lib.gz OA_%VT_SS_nldm_211120.lib.gz \
              SIMPLE_%VT_SS_nldm_211120.lib.gz SEQ_%VT_SS_nldm_220123.lib
export SLOW_LIB_FILES = $(foreach vt,$(ASAP7_VT),$(foreach group,$(SLOW_GROUPS),$(ASAP7_LIB)/asap7sc7p5t_$(subst %,$(vt),$(group))))

# Typical and fast corners, for the partition's timing views
TYPICAL_GROUPS = $(subst _SS_,_TT_,$(SLOW_GROUPS))
FAST_GROUPS = $(subst _SS_,_FF_,$(SLOW_GROUPS))
export TYPICAL_LIB_FILES = $(foreach vt,$(ASAP7_VT),$(foreach group,$(TYPICAL_GROUPS),$(ASAP7_LIB)/asap7sc7p5t_$(subst %,$(vt),$(group))))
export FAST_LIB_FILES = $(foreach vt,$(ASAP7_VT),$(foreach group,$(FAST_GROUPS),$(ASAP7_LIB)/asap7sc7p5t_$(subst %,$(vt),$(group))))

export SITE = asap7sc7p5t
export TAP_CELL = TAPCELL_ASAP7_75t_L
export TIE_LOW = TIELOx1_ASAP7_75t_L L
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
# The constraints source the sign-off command's own SDC procedures from here
export SIGNOFF_SDC_DIR = /opt/signoff

# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped to SDFH after the floorplan.
# Falling-edge flops, latches and flops with an asynchronous reset have no usable scan twin either.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG*
export SCAN_SWAP = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3

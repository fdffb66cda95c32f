export PLATFORM               = asap7
export DESIGN_NAME            = aoa_l3
export DESIGN_NICKNAME        = aoa_l3

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES    = $(AOA_NETLIST)
export SDC_FILE               = $(AOA_ROOT)/constraints/aoa_flow.sdc

# LIBRARIES
export ASAP7_USE_VT           = LVT SLVT
export CORNER                 = WC
export CORNERS                = slow fast
export AOA_MACROS             = fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64
export ADDITIONAL_LEFS        = $(foreach m,$(AOA_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export AOA_MACRO_LIBS         = $(foreach m,$(AOA_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export ADDITIONAL_LIBS        = $(AOA_MACRO_LIBS)
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(AOA_MACRO_LIBS)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(AOA_MACRO_LIBS)
export GDS_ALLOW_EMPTY        = fake.*

# FLOORPLAN
export PRE_FLOORPLAN_TCL      = $(AOA_ROOT)/l3/flow/die.tcl
export POST_FLOORPLAN_TCL     = $(AOA_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL    = $(AOA_ROOT)/l3/flow/macros.tcl
export POST_MACRO_PLACE_TCL   = $(AOA_ROOT)/l3/flow/pins.tcl
export MACRO_ROWS_HALO_X      = 1.08
export MACRO_ROWS_HALO_Y      = 1.08
export PDN_TCL                = $(AOA_ROOT)/l3/flow/pdn.tcl
export POST_PDN_TCL           = $(AOA_ROOT)/flow/pdn_stacks.tcl
export REMOVE_ABC_BUFFERS     = 0

# ROUTING LAYERS
export MIN_ROUTING_LAYER      = M2
export MIN_CLK_ROUTING_LAYER  = M4
export MAX_ROUTING_LAYER      = M6

# PLACEMENT
export PLACE_DENSITY          = 0.62
export POST_GLOBAL_PLACE_TCL  = $(AOA_ROOT)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(AOA_ROOT)/flow/write_placed.tcl

# REPORTS
export SKIP_REPORT_METRICS    = 1
export PRE_FINAL_REPORT_TCL   = $(AOA_ROOT)/flow/layer_rc.tcl

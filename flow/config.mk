# ============================================================================
# config.mk  Flow settings for tdec
# ============================================================================

DESIGN          = tdec
THREADS         = 8

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

KIT_DIR         = $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF        = $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF        = $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
CELL_SLOW_LIB   = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_FAST_LIB   = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
MACRO_CELLS     = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
MACRO_LEFS      = $(foreach m,$(MACRO_CELLS),$(KIT_DIR)/sg13g2_sram/lef/$(m).lef)
MACRO_SLOW_LIBS = $(foreach m,$(MACRO_CELLS),$(KIT_DIR)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
MACRO_FAST_LIBS = $(foreach m,$(MACRO_CELLS),$(KIT_DIR)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

CLOCK_PERIOD_PS = 7299
ABC_DRIVER_CELL = sg13g2_buf_4
ABC_LOAD_FF     = 6
DONT_USE_CELLS  = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
TIE_HIGH        = sg13g2_tiehi L_HI
TIE_LOW         = sg13g2_tielo L_LO

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core size from the scan-inserted cell area, grown for the tree and repair
# by the 13.0 % that run route-6 measured. The outline is fixed at the size
# that this gave on the full RTL, with the die at 1.6:1, and the floorplan
# fails if the area moves utilization more than half a point off target.
CORE_UTILIZATION = 0.53
DIE_ASPECT       = 1.6
AREA_GROWTH      = 1.13
CORE_WIDTH       = 2913.12
CORE_HEIGHT      = 1810.62
UTILIZATION_TOLERANCE = 0.005
CORE_MARGIN      = 10.08
SITE             = CoreSite

# Macro columns from west to east: south macro, north macro, side the pins
# face and the strip they face
MACRO_COLUMNS = g_buffer[0],g_buffer[4],east,S1 \
                g_buffer[1],g_buffer[5],west,S1 \
                g_buffer[2],g_buffer[6],east,S2 \
                g_buffer[3],g_buffer[7],west,S2 \
                g_bank[0],g_store[0],east,S3   \
                g_bank[1],g_store[1],west,S3   \
                g_store[2],g_bank[2],east,S4   \
                g_store[3],g_bank[3],west,S4
MACRO_END_CLEARANCE = 40
HALO_PIN_EDGE       = 15
HALO_OTHER_EDGE     = 5
IO_STRIP_MIN_WIDTH  = 60
MACRO_STRIP_MIN_WIDTH = 120
CAPTURE_BAND        = 45

# Pins
PIN_LAYER_WEST_EAST = Metal3
PIN_LAYER_SOUTH     = Metal2
PIN_PITCH           = 3.36

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

RAIL_WIDTH          = 0.44
MACRO_STRIPE_PAIRS  = 8
STRAP_TM1_WIDTH     = 2.2
STRAP_TM1_PITCH     = 33.6
STRAP_TM2_WIDTH     = 2.2
STRAP_TM2_PITCH     = 75.6
BUS_TM2_WIDTH       = 10.0
TAP_WIDTH           = 20.0
TAP_OFFSET          = 40.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

SCAN_CHAINS         = 8

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------

PLACE_DENSITY       = 0.55
MIN_ROUTING_LAYER   = Metal2
MAX_ROUTING_LAYER   = Metal5
TRUNK_LAYER         = TopMetal1

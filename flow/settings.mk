# Flow settings of wpc

# Design
export DESIGN := wpc
export TRACKS ?= 7
export NUM_THREADS ?= 8
export BUILD_DIR := build/$(LEVEL)

# Platform
export PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
export TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export TRACKS_TCL := $(PLATFORM_DIR)/make_tracks.tcl
export RC_TCL := $(PLATFORM_DIR)/setRC.tcl
export CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export SLOW_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export SLOW_CORNER := ss_100C_1v60
export SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
export SRAM_KIT_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export SRAM_LEF := $(BUILD_DIR)/views/$(SRAM).lef
export SRAM_LIB := $(BUILD_DIR)/views/$(SRAM)_TT_1p8V_25C.lib
export TIE_CELL := sky130_fd_sc_hd__conb_1
export TAP_CELL := sky130_fd_sc_hd__tapvpwrvgnd_1
export DONT_USE_CELLS := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 \
    sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1
# Clock cells stay on the clock trees. Repair had strung clkbuf_2 repeaters along the data
# nets from track 4's SRAM to host_rdata.
export DATA_DONT_USE := sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv_* \
    sky130_fd_sc_hd__clkinvlp_* sky130_fd_sc_hd__clkdlybuf4s*

# Synthesis
export SYNTH_ABC_SCRIPT := flow/abc.script
export SYNTH_ABC_DRIVER := sky130_fd_sc_hd__buf_1
export SYNTH_ABC_LOAD_FF := 5
export SYNTH_ADDER_MAP := $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
export SYNTH_BUFFER := sky130_fd_sc_hd__buf_4
export SYNTH_CLOCK_CELLS := sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__mux2_4

# Floorplan
export FLOOR_ASPECT_RATIO := 1.6
export FLOOR_UTILIZATION := 0.45
export FLOOR_GROWTH := 0.25
export FLOOR_NOTCH_WIDTH := 0.40
export FLOOR_NOTCH_HEIGHT := 0.45
export FLOOR_SITE := unithd
export FLOOR_CORE_MARGIN := 5.44
export FLOOR_CHANNEL_MARGIN := 80
export FLOOR_CHANNEL_READ := 80
export FLOOR_CHANNEL_RW := 130
export FLOOR_CHANNEL_WEST := 85
export FLOOR_CHANNEL_CENTRE := 200
export FLOOR_CHANNEL_EAST := 85
export FLOOR_NOTCH_SIDE_MIN := 150
export FLOOR_EAST_SIDE_MIN := 300
# Macro top edges sit just above a global-routing cell boundary, where their pin rows route.
export FLOOR_MACRO_PITCH_Y := 6.9
export FLOOR_MACRO_TOP_OFFSET := 1.15
export FLOOR_MACRO_HALO := 8
export FLOOR_ROW_MIN_WIDTH := 28
export FLOOR_CROSSING_DENSITY := 40
export FLOOR_TAP_DISTANCE := 14
export FLOOR_PIN_LAYER_H := met3
export FLOOR_PIN_LAYER_V := met2
export FLOOR_NOTCH_LAYERS := met1 met2 met3 met4 met5

# Power grid
export PDN_RAIL_WIDTH := 0.48
export PDN_MET4_WIDTH := 1.6
export PDN_MET4_PITCH := 27.14
export PDN_MET4_OFFSET := 13.57
export PDN_MET5_WIDTH := 1.6
export PDN_MET5_PITCH := 27.2
export PDN_MET5_OFFSET := 13.6
export PDN_MACRO_HALO := 2

# Scan
export SCAN_EXCLUDE := u_ctrl_* u_rst_*
export SCAN_ENABLE_PORT := scan_en
export SCAN_ENABLE_PIN := SCE

# Scan chains
export STITCH_CHAINS := 16
export STITCH_IN_PORT := scan_in
export STITCH_OUT_PORT := scan_out
export STITCH_DATA_PIN := SCD
# Synchronizer stages that feed another stage, kept from the chain ends. The pointer
# synchronizers have three stages, so their middle stage counts too.
export STITCH_SYNC_FIRST := *sync*/stage[0]* *_pointer_sync/stage[1]*
# SRAM read registers of the pins that match move beside their pin ahead of the stitch, or with
# a span in um to within that distance of it
export STITCH_READ_REGISTER_PINS := dout*
export STITCH_READ_REGISTER_SPAN := 0

# Placement
export PLACE_DENSITY := 0.50
export PLACE_GPL_FLAGS ?= -timing_driven -keep_resize_below_overflow 0 -routability_driven
export PLACE_SIGNAL_LAYERS := met1-met4
export PLACE_CLOCK_LAYERS := met3-met4
export PLACE_PAD := 1
export PLACE_PORT_BUFFER := sky130_fd_sc_hd__buf_4
# Layer adjustments apply to global routing only, because the placer would inflate cells.
export PLACE_LAYER_ADJUST := 0.45 0.35 0.10 0.10
export PLACE_MAX_DISPLACEMENT := 200

# Legalization
export LEGAL_NOTCH_KEEPOUT := 1.38

# Timing at placement
export TIMING_ROUTE_FANOUT := 1000

# Clock trees
export CTS_FAST_CORNER := ff_n40C_1v95
export CTS_ROOT_GROUPS := u_ctrl_wr clk_wr u_ctrl_rww clk_rww u_cfg_mux clk_cfg
export CTS_ROOT_INSET := 12
# Trunks run from each test multiplexer along a line in a channel, horizontal (h) at a height
# or vertical (v) at an x, in um, with a repeater at least every segment. A clkinv_16 drives
# 1.5 mm of met3 and its taps in about 0.55 ns at ss, where a clkbuf_16 needs about 0.8 ns.
export CTS_TRUNK_LINES := clk_wr_core h 1280 clk_rww_core h 1340 clk_cfg_core v 2520
export CTS_TRUNK_SEGMENT := 1800
export CTS_TRUNK_INVERTER := sky130_fd_sc_hd__clkinv_16
export CTS_TRUNK_BUFFER := sky130_fd_sc_hd__clkbuf_16
export CTS_TAP_BUFFER := sky130_fd_sc_hd__clkbuf_16
export CTS_STRETCH_MAX_TAPS := 12
export CTS_TAP_MAX_SINKS := 150
export CTS_TAP_SPAN := 500
export CTS_LEAF_BUFFER := sky130_fd_sc_hd__clkbuf_16
export CTS_LEAF_MAX_SINKS := 30
export CTS_LEAF_SPAN := 200
# A macro clock pin farther than the leaf span from its tap, in um, gets a buffer of its own
# beside the pin, this many um outside the macro's halo
export CTS_MACRO_PIN_SPAN := 200
export CTS_MACRO_PIN_GAP := 5
export CTS_MACRO_PIN_BUFFER := sky130_fd_sc_hd__clkbuf_16
# Leaf buffers of each clock are delayed to within this window of the latest, in ns
export CTS_BALANCE_CLOCKS := clk_wr clk_rww clk_cfg
export CTS_BALANCE_WINDOW := 0.25
export CTS_BALANCE_TAP_WINDOW := 0.35
export CTS_BALANCE_LEAF_BUFFER := sky130_fd_sc_hd__clkbuf_8
# SRAM clock pins are balanced as leaves of one sink, or with 0 left one stage ahead
export CTS_BALANCE_SRAM_PINS := 1
export CTS_CFG_ROOT_PIN := u_cfg_mux/u_cell/X
export CTS_CFG_DELAY_COARSE := sky130_fd_sc_hd__clkdlybuf4s50_2
export CTS_CFG_DELAY_FINE := sky130_fd_sc_hd__clkbuf_2
export CTS_DELAY_COARSE_NS := 0.90
export CTS_DELAY_FINE_NS := 0.17
# A fine cell in a chain at a multiplexer input adds more than one at a register's pin,
# because it drives the next cell of the chain
export CTS_SCAN_FINE_NS := 0.30
export CTS_SCAN_MULTIPLEXERS := u_ctrl_wr/u_mux/u_cell clk_wr u_ctrl_rww/u_mux/u_cell clk_rww \
    u_cfg_mux/u_cell clk_cfg
export CTS_PORT_GROUPS := clk_wr fmt_data*,fmt_valid,drv_data*,drv_valid clk_rww rb_sample*,rb_bit*,rb_valid \
    clk_cfg s_axi_*
export CTS_PORT_SPREAD := 0.25
export CTS_CONTROLLER_BUFFER := sky130_fd_sc_hd__clkbuf_4
export CTS_SETUP_MARGIN := 0.10
export CTS_HOLD_MARGIN := 0.05
export CTS_HOLD_BUFFER_PERCENT := 10

# Routing
# Repair at global route aims below the limits, because the extracted slew and load came out
# above the estimate's on 494 pins at ss, mostly nets that carry antenna diodes
export ROUTE_SLEW_MARGIN := 20
export ROUTE_CAP_MARGIN := 20
export ROUTE_REPAIR_ROUNDS := 3
export ROUTE_DIODE_CELL := sky130_fd_sc_hd__diode_2
export ROUTE_ANTENNA_ITERATIONS := 5
# Rounds of antenna repair after detailed routing, and the margin on the ratio in percent
export ROUTE_ANTENNA_ROUNDS := 3
export ROUTE_ANTENNA_MARGIN := 10
export ROUTE_END_ITERATION := 64
export ROUTE_FILL_CELLS := sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1

# ECO after detailed routing
# Slew repair aims this many percent below the limit, because its new wires are estimated
export ECO_SLEW_MARGIN := 10
export ECO_SLEW_ROUNDS := 4
export ECO_BUFFER := sky130_fd_sc_hd__buf_8
export ECO_SETUP_MARGIN := 0.10
export ECO_HOLD_MARGIN := 0.05
export ECO_HOLD_CELL := sky130_fd_sc_hd__dlygate4sd3_1
# Leaves whose sinks arrive later than this at ss on the extracted wires, in ns, lose the delay
# cells that the tree's balance put ahead of them: 0.3 ns inside the insertion limit of 3.5 ns,
# which also keeps them within 0.6 ns of the earliest clk_wr and clk_cfg flip-flops (2.67 ns on
# run 010)
export ECO_CLOCK_LATEST := 3.2
# A clock net of one load over the slew target gets this buffer, beside an SRAM pin this many um
# outside the macro's halo, or halfway along the route to another load
export ECO_CLOCK_BUFFER := sky130_fd_sc_hd__clkbuf_16
export ECO_MACRO_PIN_GAP := 5
# Load limit of the SRAM outputs in the macro's Liberty, in pF, which the timer does not check
export ECO_MACRO_LOAD_LIMIT := 0.02756
# A late leaf with no delay cells moves its sinks to a leaf in time within this span, in um
export ECO_LEAF_MERGE_SPAN := 100
# Four rounds, the last on the third round's routed result
# Run 033's third round took a slew repair buffer to buf_16 on a wire whose routed slew stayed
# at 0.834 ns at ss, and no round was left to split the wire.
export ECO_ROUNDS := 4

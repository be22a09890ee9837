# ERU layout settings

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set ::$name $::env($name)
  } else {
    set ::$name $default
  }
}

# Kit and inputs
setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/sky130hd
setting SRAM_DIR $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
setting CELL_LIB_DIR $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
setting TECH_LEF $PLATFORM_DIR/lef/sky130_fd_sc_hd.tlef
setting CELL_LEF $PLATFORM_DIR/lef/sky130_fd_sc_hd_merged.lef
setting MACRO_LEFS [list \
  $SRAM_DIR/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
  $SRAM_DIR/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef]
setting GRADE_DIR build/grade
setting SLOW_LIBS [list \
  $GRADE_DIR/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $GRADE_DIR/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
  $GRADE_DIR/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]
setting TYPICAL_LIBS [list \
  $GRADE_DIR/sky130_fd_sc_hd__tt_025C_1v80.lib \
  $GRADE_DIR/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
  $GRADE_DIR/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]
setting FAST_LIBS [list \
  $GRADE_DIR/sky130_fd_sc_hd__ff_n40C_1v95.lib \
  $GRADE_DIR/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
  $GRADE_DIR/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]
setting DESIGN eru
setting RESULTS_DIR build/eru
setting NETLIST $RESULTS_DIR/synth.v
setting FUNC_SDC constraints/eru_func.sdc
setting FLOW_SDC constraints/eru_flow.sdc
setting THREADS 4

# Floorplan
setting TARGET_UTILISATION 0.55
setting UTILISATION_TOLERANCE 0.04
setting PLACEMENT_GROWTH 1.07
setting ASPECT 1.4
setting ASPECT_TOLERANCE 0.05
setting MAX_DIE_AREA_MM2 7.0
setting CORE_MARGIN 20.0
setting DATA_CHANNEL 60.0
setting CONTROL_CHANNEL 40.0
setting MIN_BAND 100.0
setting SITE unithd
setting SRAM_TOP_PITCH 6.9
setting SRAM_TOP_OFFSET 0.8
setting CHANNEL_DENSITY 0.0
setting TAP_CELL sky130_fd_sc_hd__tapvpwrvgnd_1
setting TAP_DISTANCE 14
setting PIN_LAYER_HORIZONTAL met3
setting PIN_LAYER_VERTICAL met2
setting SIGNAL_LAYERS met1-met4
setting CLOCK_LAYERS met4-met5

# Macro roles, found by master and instance name
setting GAIN_MASTER sky130_sram_2kbyte_1rw1r_32x512_8
setting SMALL_MASTER sky130_sram_1kbyte_1rw1r_32x256_8
setting DEPTH_PATTERN *u_depth*
setting STAGING_PATTERN u_staging*
setting GAIN_PATTERN *u_gain_*

# Cell groups for region sizing, by instance name prefix
setting WEST_UNITS {u_ingress* u_splitter* u_regs*}
setting MIDDLE_UNITS {u_corrector* u_staging*}
setting EAST_UNITS {u_precompute* u_scorer* u_formatter*}
setting STRIP_UNITS {u_corrector*}
setting PAD_UNITS {u_ingress* u_splitter*}
setting PAD_SITES 3
setting CLOCK_GATE_MASTER sky130_fd_sc_hd__sdlclkp_*

# Power grid
setting RING_WIDTH 5.0
setting RING_SPACING 2.0
setting RING_OFFSET 4.0
setting RAIL_WIDTH 0.48
setting MET4_WIDTH 1.6
setting MET4_PITCH 54.28
setting MET4_OFFSET 27.14
# The two nets' met5 straps alternate 27.2 um apart, leaving 24 um between them for three clock trunk wires at
# double width and spacing (3.2 um each, 3.2 um apart and from the straps). The 4.8 um straps at half this pitch
# left 8.8 um, where no trunk wire fits.
setting MET5_WIDTH 3.2
setting MET5_PITCH 54.4
setting MET5_OFFSET 13.6
setting EDGE_PIN_LENGTH 5.0

# Scan
setting SCAN_CHAINS 16
setting SCAN_MAX_LENGTH 1300
setting FE_CHAIN 15
setting FE_CLOCK fe_clk
setting CORE_CLOCK core_clk
setting FE_RESET fe_rst_n
setting CORE_RESET core_rst_n
setting TEST_MODE_PORT test_mode
setting SYNC_PATTERN {*sync*stage*}
setting SCAN_EN_BUFFER sky130_fd_sc_hd__buf_8
setting SCAN_EN_FANOUT 40

# Placement
setting PLACE_DENSITY 0.55
setting PLACE_SETUP_MARGIN 0.0
setting PLACE_ROUTABILITY 0
setting FANOUT_THRESHOLD 100
setting FANOUT_SIZE 16
setting FANOUT_BRANCHES 4
setting FANOUT_LEAF_BUFFER sky130_fd_sc_hd__buf_4
setting FANOUT_BUFFER sky130_fd_sc_hd__buf_8
setting ROUTE_ADJUSTMENTS {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
setting DONT_USE {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_* *_16}

# Clock trees
setting TRUNK_BUFFER sky130_fd_sc_hd__clkbuf_8
setting CLOCK_MAX_SKEW 0.4
setting CLOCK_MAX_SLEW 0.16
setting CTS_SETUP_MARGIN 0.0
setting HOLD_MARGIN 0.1

# Routing
setting SRAM_GATE_AREA 0.06
setting ROUTE_SETUP_MARGIN 0.2
setting SLEW_MARGIN 50
setting CAP_MARGIN 20
setting ANTENNA_MARGIN 30
setting DIODE_CELL sky130_fd_sc_hd__diode_2
setting FILL_CELLS sky130_fd_sc_hd__fill_*
# Extract the routed design with the kit's maximum rules, which sign-off takes for the slow corner.
# The platform's rules read about a tenth less capacitance, and slews that the flow passed missed in sign-off.
setting RC_RULES $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
setting ECO_ROUNDS 3
setting ECO_SETUP_MARGIN 0.15
setting ECO_HOLD_MARGIN 0.05

# Synthesis settings

# ABC maps against the slow corner, where the design has to close, and its area script
# gives the faster netlist on this kit.
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS = $(SRAM_LIB_DIR)/$(SRAM_LANE)_slow_1p08V_125C.lib \
                         $(SRAM_LIB_DIR)/$(SRAM_DELAY)_slow_1p08V_125C.lib
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_keep.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7142

# ============================================================================
# config.mk
# ORFS synthesis settings for the slice partition
# ============================================================================

export PLATFORM         = asap7
export DESIGN_NAME      = mme_slice
export DESIGN_NICKNAME  = mme_slice

# The package comes first: Yosys needs it read before the modules that use it
export VERILOG_FILES    = $(PROJECT_ROOT)/rtl/padang_pkg.v \
                          $(filter-out %/padang_pkg.v,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v)))
export SDC_FILE         = $(PROJECT_ROOT)/constraints/mme_slice.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Worst-case corner for mapping; hierarchy kept down to the PE, so that each
# multiply-accumulate is mapped and timed as its own module.
export CORNER                   = WC

# The core period; left unset, ORFS takes the first period it finds in the
# SDC, which is the shift mode's 10 ns
export ABC_CLOCK_PERIOD_IN_PS   = 1066.7
export SYNTH_HIERARCHICAL       = 1
export SYNTH_MINIMUM_KEEP_SIZE  = 0

# The stock adder map gives slow ripple adders in the PE and the lane
export ADDER_MAP_FILE           =
export SYNTH_ARGS               = -noabc

# RVT first gives the flops and the clock buffers; LVT and SLVT serve the
# critical cones only.
export ASAP7_USE_VT             = RVT LVT SLVT

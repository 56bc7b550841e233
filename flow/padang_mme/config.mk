# ============================================================================
# config.mk
# ORFS synthesis settings for the top level
# ============================================================================

export PLATFORM         = asap7
export DESIGN_NAME      = padang_mme
export DESIGN_NICKNAME  = padang_mme

# The package comes first: Yosys needs it read before the modules that use it
export VERILOG_FILES    = $(PROJECT_ROOT)/rtl/padang_pkg.v \
                          $(filter-out %/padang_pkg.v,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v)))
export SDC_FILE         = $(PROJECT_ROOT)/constraints/padang_mme.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The slices are hardened separately and stay black boxes here
export SYNTH_BLACKBOXES         = mme_slice

export CORNER                   = WC

# The core period; left unset, ORFS takes the first period it finds in the
# SDC, which is the shift mode's 10 ns
export ABC_CLOCK_PERIOD_IN_PS   = 1066.7
export SYNTH_HIERARCHICAL       = 1
export SYNTH_MINIMUM_KEEP_SIZE  = 0

export ADDER_MAP_FILE           =
export SYNTH_ARGS               = -noabc

export ASAP7_USE_VT             = RVT LVT SLVT

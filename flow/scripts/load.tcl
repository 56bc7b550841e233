# ============================================================================
# load.tcl
# Kit views, corners and parasitic estimates for every stage
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set project  $::env(PROJECT_ROOT)

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# slow: SS, 0.63 V, 100 C, for setup; fast: FF, 0.77 V, 0 C, for hold;
# typical: TT, 0.70 V, 25 C, for the typical view and power. A
# session that writes a timing view loads one corner only, so that the view
# takes no delay from the other.
set corners {slow fast}
if {[info exists ::env(STAGE_CORNERS)]} {
  set corners $::env(STAGE_CORNERS)
}
define_corners {*}$corners

set corner_tags [dict create slow SS fast FF typical TT]
foreach corner $corners {
  set tag [dict get $corner_tags $corner]
  foreach flavor {RVT LVT SLVT} {
    set stem asap7sc7p5t
    set files [list \
      ${stem}_AO_${flavor}_${tag}_nldm_211120.lib.gz     \
      ${stem}_INVBUF_${flavor}_${tag}_nldm_220122.lib.gz \
      ${stem}_OA_${flavor}_${tag}_nldm_211120.lib.gz     \
      ${stem}_SIMPLE_${flavor}_${tag}_nldm_211120.lib.gz \
      ${stem}_SEQ_${flavor}_${tag}_nldm_220123.lib]
    foreach file $files {
      read_liberty -corner $corner $platform/lib/NLDM/$file
    }
  }
}

# Hardened slice views, where the level uses them
if {[info exists ::env(SLICE_VIEWS)]} {
  read_lef $::env(SLICE_VIEWS)/mme_slice.lef
  foreach corner $corners {
    read_liberty -corner $corner $::env(SLICE_VIEWS)/mme_slice_$corner.lib
  }
}

# ----------------------------------------------------------------------------
# Parasitic estimates
# ----------------------------------------------------------------------------

proc set_parasitic_estimates {} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

  # Clock nets are routed on M5 and above, not at the platform's blended figure
  set_wire_rc -clock -layer M5
}

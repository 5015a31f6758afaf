# Hand-off session of one level

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set platform $::env(PLATFORM_DIR)
set out $::env(HANDOFF_OUT)
set_thread_count $::env(HANDOFF_THREADS)
puts "$::env(HANDOFF_STEP) of $level ($::env(HANDOFF_REVISION)) at the $corner corner"

# Stop on a missing input
foreach file [concat $::env(HANDOFF_DB) $::env(HANDOFF_SDC)] {
  if { ![file exists $file] } {
    error "missing $file"
  }
}

# Read one corner's cells and views
# A session holds one corner only, because with several loaded the fast
# view takes the slow clock-to-output.
set process [dict get { slow SS typical TT fast FF } $corner]
set cells $platform/lib/NLDM
foreach flavour { R L } {
  read_liberty $cells/asap7sc7p5t_INVBUF_${flavour}VT_${process}_nldm_220122.lib.gz
  read_liberty $cells/asap7sc7p5t_SIMPLE_${flavour}VT_${process}_nldm_211120.lib.gz
  read_liberty $cells/asap7sc7p5t_AO_${flavour}VT_${process}_nldm_211120.lib.gz
  read_liberty $cells/asap7sc7p5t_OA_${flavour}VT_${process}_nldm_211120.lib.gz
  read_liberty $cells/asap7sc7p5t_SEQ_${flavour}VT_${process}_nldm_220123.lib
}
foreach library $::env(HANDOFF_MACRO_LIBS) {
  read_liberty $library
}
foreach block $::env(HANDOFF_BLOCKS) {
  read_liberty $::env(HANDOFF_BLOCK_VIEWS)/${block}_$corner.lib
}

# Read the routed level
read_db $::env(HANDOFF_DB)
source $platform/setRC.tcl

# Read the constraints of one mode behind the built tree
proc read_constraints { mode } {
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  foreach file $::env(HANDOFF_SDC) {
    read_sdc $file
  }
}

# Read the level's own extraction
proc read_parasitics {} {
  if { ![file exists $::env(HANDOFF_SPEF)] } {
    error "missing $::env(HANDOFF_SPEF)"
  }
  read_spef $::env(HANDOFF_SPEF)
}

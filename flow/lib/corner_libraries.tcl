# ==============================================================================
# corner_libraries.tcl : standard-cell Liberty files of one corner
# ==============================================================================

proc corner_libraries {corner} {
  set names [dict create slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES]
  return $::env([dict get $names $corner])
}

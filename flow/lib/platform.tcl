# ASAP7 views and settings

proc read_physical {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

proc read_timing {} {
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

proc set_platform_rc {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

set_thread_count $::env(THREADS)

# Timing corners after placement

# Read the slow and fast corners' cells, setup judged at SS and hold at both
# The SRAMs have a typical view only, which serves both corners under the wider derate of the SDC.
proc read_corners {} {
  define_corners SS FF
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner SS $lib
  }
  foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner FF $lib
  }
}

# Views and settings that every step of the metal-only ECO reads

set_thread_count $::env(ECO_THREADS)

proc read_views {} {
  foreach lef $::env(ECO_LEFS) {
    read_lef $lef
  }
}

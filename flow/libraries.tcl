# TECHNOLOGY AND CELLS
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# TIMING, AT THE SLOW CORNER BUT FOR THE VIEWS
foreach lib [concat $::env(LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

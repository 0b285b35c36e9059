# FAST CORNER
# The slow libraries are read first, so they give the cells' functions, and
# the first scene, which also times the tree, takes them.
set slow_libs [concat $::env(LIBS) $::env(MACRO_LIBS)]
set fast_libs [concat $::env(LIBS_FAST) $::env(MACRO_LIBS_FAST)]
foreach lib $fast_libs {
  read_liberty $lib
}
define_scene HI_SS -liberty $slow_libs

# CORNERS
# From the clock tree on, setup is repaired at the slow corner and hold at
# both. The SRAM views are typical only, so both corners read the same ones.
define_corners slow fast
foreach library [concat $slow_libraries $macro_libraries] {
  read_liberty -corner slow $library
}
foreach library [concat $fast_libraries $macro_libraries] {
  read_liberty -corner fast $library
}

# LIBRARIES
foreach library [concat $slow_libraries $macro_libraries] {
  read_liberty $library
}

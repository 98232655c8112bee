source [file dirname [info script]]/asap7.tcl

foreach lib [concat $lib_files $macro_lib_files] {
  read_liberty $lib
}
set_dont_use $dont_use_cells

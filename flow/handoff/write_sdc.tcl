define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env(LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# The port delays count from the register nearest the mean clock arrival, at both corners.
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -digits 3 $::env(OUT)

# The driving cell is written with the library of the first corner. The library is dropped, so
# that the cell is found at every corner.
set file [open $::env(OUT)]
set text [read $file]
close $file
regsub -all {(set_driving_cell) -library \S+} $text {\1} text
set file [open $::env(OUT) w]
puts -nonewline $file $text
close $file

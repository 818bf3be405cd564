# Functional mode for sign-off, 9.6 Gb/s grade (release 2.0)
set ::sdc_grade 9g6
set ::sdc_mode func
source constraints/vireo_d2d.sdc

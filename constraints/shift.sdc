# Scan shift mode for sign-off, 8.5 Gb/s grade (releases 1.x)
set ::sdc_grade 8g5
set ::sdc_mode shift
source constraints/vireo_d2d.sdc

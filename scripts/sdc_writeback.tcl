# Writes back what the timer holds after reading one mode file of one constraints tree: the check of section
# Constraints by grade that the 8.5 Gb/s grade's constraints stay value for value as frozen.
#
#   SDC_LIBS     Liberty files
#   SDC_ODB      a database of the block
#   SDC_ROOT     the folder that holds constraints/ (mode files source constraints/vireo_d2d.sdc from there)
#   SDC_MODE     the mode file, relative to SDC_ROOT
#   SDC_OUT      the file that write_sdc writes

foreach lib $::env(SDC_LIBS) {
  read_liberty $lib
}
read_db $::env(SDC_ODB)

set ::clock_tree_built 1
cd $::env(SDC_ROOT)
source $::env(SDC_MODE)
write_sdc -no_timestamp -digits 4 $::env(SDC_OUT)
